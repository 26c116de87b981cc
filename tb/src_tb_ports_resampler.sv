  task automatic port_ratio_write();
  endtask

  task automatic port_disable_at_start();
  endtask
