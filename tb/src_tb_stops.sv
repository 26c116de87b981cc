  task automatic run_stops();
  endtask
