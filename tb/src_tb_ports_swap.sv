  task automatic port_close_strobes();
  endtask
