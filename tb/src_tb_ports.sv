  // defects at the ports, each case from its own bring-up
  task automatic run_ports();
    port_step_range();
    port_engines();
    port_close_strobes();
    port_ratio_write();
    port_disable_at_start();
  endtask
