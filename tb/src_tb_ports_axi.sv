  task automatic port_step_range();
  endtask

  task automatic port_engines();
  endtask
