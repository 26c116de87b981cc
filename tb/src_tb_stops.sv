  // stops: short rx, tx and core stops and long core stops under full traffic, tracking off
  real stops_asserted;
  real stops_clock_off_ns;
  real stops_length_ns;

  // The clock stops for off_ns at off_at into the reset, and the reset stays low until it has lasted
  // 240 ns and seen four rising edges of its running clock.
  task automatic stops_hold(input bit rx_side, input real off_at, input real off_ns, input longint edges);
    real off_start;
    wait_ns(off_at);
    if (rx_side)
      rx_run = 0;
    else
      tx_run = 0;
    off_start = $realtime;
    wait_ns(off_ns);
    if (rx_side)
      rx_run = 1;
    else
      tx_run = 1;
    stops_clock_off_ns = $realtime - off_start;
    while ($realtime - stops_asserted < 240.0 || (rx_side ? rx_edges : tx_edges) - edges < 4)
      #1.0;
  endtask

  // N_OUT read once while the core sees tx in reset is the slot of the first sample after it
  task automatic stops_tx(output longint first_slot);
    logic [31:0] data;
    real off_at;
    real off_ns;
    longint edges;
    poll_pause = 1;
    wait (!polling);
    off_at = random_real(0.0, 60.0);
    off_ns = random_real(20.0, 120.0);
    wait_ns(random_real(0.0, tx_period));
    tx_rst_n = 0;
    dac_held = 0;
    stops_asserted = $realtime;
    edges = tx_edges;
    fork
      stops_hold(0, off_at, off_ns, edges);
      begin
        wait_ns(40.0);
        read_register(16'h0024, data);
      end
    join
    @(negedge tx_clk);
    #(random_real(1.0, 20.0));
    tx_rst_n = 1;
    stops_length_ns = $realtime - stops_asserted;
    if (observed_next > data)
      fail($sformatf("tx showed %0d samples but N_OUT is %0d", observed_next, data));
    mark_lost(data);
    first_slot = data;
    poll_pause = 0;
  endtask

  // N_IN read once in the reset is the input slot of the first sample after it
  task automatic stops_rx(output longint first_slot);
    logic [31:0] data;
    logic [31:0] flush_slot;
    real off_at;
    real off_ns;
    longint edges;
    poll_pause = 1;
    wait (!polling);
    verify_hold++;
    off_at = random_real(0.0, 60.0);
    off_ns = random_real(20.0, 120.0);
    wait_ns(random_real(0.0, rx_period));
    rx_rst_n = 0;
    stops_asserted = $realtime;
    edges = rx_edges;
    fork
      stops_hold(1, off_at, off_ns, edges);
      begin
        wait_ns(40.0);
        read_register(16'h0020, flush_slot);
      end
    join
    release_rx_with_guard();
    stops_length_ns = $realtime - stops_asserted;
    read_register(16'h0024, data);
    first_slot = data;
    map_rx_epoch(flush_slot);
    verify_hold--;
    poll_pause = 0;
  endtask

  // The polls are held off, so that a short stop lasts only its own few reads. A long stop makes the
  // input FIFO drop.
  task automatic stops_core(input bit long_stop, output longint first_slot);
    logic [31:0] data;
    poll_pause = 1;
    wait (!polling);
    if (long_stop)
      core_stop(random_real(1500.0, 2200.0), 1);
    else
      core_stop(random_real(150.0, 300.0), 0);
    stops_length_ns = stop_length_ns;
    stops_clock_off_ns = stop_length_ns;
    poll_pause = 0;
    read_register(16'h0024, data);
    first_slot = data;
  endtask

  // a segment from after eight channel samples of the restart up to 'latest' is a late realignment
  task automatic stops_late(input int stop, input string kind, input longint begin_slot, input longint restart_slot,
                            input longint latest);
    int e;
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < segment_count[c]; k++) begin
        e = c * SEGMENTS + k;
        if (segment_start[e] <= begin_slot || segment_start[e] > latest)
          continue;
        if (segment_start[e] - restart_slot > 8 * 32)
          fail($sformatf("stops: channel %0d started a segment at slot %0d, %0.1f channel samples after the restart of stop %0d (%s, slot %0d)",
                         c, segment_start[e], real'(segment_start[e] - restart_slot) / 32.0, stop, kind,
                         restart_slot));
      end
    end
  endtask

  // A design that re-aligns only at a buffer limit reaches one late in this order. Two rx stops use most
  // of the lag's margin, and the output FIFO's slow refill after a tx stop uses the rest. Each long core
  // stop lowers the lag by a few slots.
  task automatic run_stops();
    string order;
    string kind;
    longint begin_slot;
    longint restart_slot;
    longint latest;
    int counts [0:7];
    logic [31:0] data;
    watchdog_ns = $realtime + 3.0e6;
    if (!$value$plusargs("stops=%s", order))
      order = "rrttcCCCCCC";
    rx_period = 58.823;
    tx_period = 58.823;
    bring_up(0, 8'hff);
    for (int c = 0; c < 8; c++)
      configure_channel(c, 0, 0, 24'h400000);
    enable_channels(8'hff);
    wait_running(8'hff, 60000.0);
    wait_ns(random_real(20.0, 40.0) * 32.0 * tx_period);

    for (int s = 0; s < order.len(); s++) begin
      read_output_slot(begin_slot);
      case (order[s])
        "r": begin
          kind = "rx";
          stops_rx(restart_slot);
        end
        "t": begin
          kind = "tx";
          stops_tx(restart_slot);
        end
        "c": begin
          kind = "core";
          stops_core(0, restart_slot);
        end
        default: begin
          kind = "long core";
          stops_core(1, restart_slot);
        end
      endcase
      note($sformatf("stops: stop %0d (%s) from slot %0d, %0.1f ns with the clock off %0.1f ns, restart at slot %0d",
                     s, kind, begin_slot, stops_length_ns, stops_clock_off_ns, restart_slot));
      check_recovery(begin_slot, restart_slot, $sformatf("stop %0d (%s)", s, kind));

      // a realignment that the stop leaves behind comes up to about 45 channel samples after it
      wait_ns(random_real(55.0, 65.0) * 32.0 * tx_period);
      wait_poll();
      read_output_slot(latest);
      stops_late(s, kind, begin_slot, restart_slot, latest);
    end
    finish_checks("stops");
    expect_no_sticky("stops: no buffer limit reached");
    for (int c = 0; c < 8; c++) begin
      read_register(channel_address(c, 16'h10), data);
      counts[c] = data[15:8];
    end
    note($sformatf("stops: resync_count %0d %0d %0d %0d %0d %0d %0d %0d after %0d stops", counts[0], counts[1],
                   counts[2], counts[3], counts[4], counts[5], counts[6], counts[7], order.len()));
    $display("FIGURE cycles %0d", core_cycles);
  endtask
