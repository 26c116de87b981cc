  // A case that follows another in one run numbers the DAC samples again from the tx release of its own
  // bring-up, as the first bring-up of a run does.
  task automatic restart_observation();
    monitor_on = 0;
    for (int e = 0; e < OBSERVED; e++)
      observed_tag[e] = -1;
    observed_next = 0;
  endtask

  // defects at the ports, each case from its own bring-up with the output numbering started again
  task automatic run_ports();
    restart_observation();
    port_step_range();
    restart_observation();
    port_engines();
    restart_observation();
    port_close_strobes();
    restart_observation();
    port_ratio_write();
    restart_observation();
    port_disable_at_start();
    restart_observation();
    port_timeout_edge();
  endtask
