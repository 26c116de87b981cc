  // Before a case's own bring-up the poll, the checker and the DAC monitor stop, and the output slots are
  // numbered from 0 again. The bring-up writes CTRL with the enables as the bench holds them.
  task automatic quiet_bench();
    verify_on = 0;
    poll_on = 0;
    wait (!polling);
    monitor_on = 0;
    for (int e = 0; e < OBSERVED; e++)
      observed_tag[e] = -1;
    observed_next = 0;
    enable_mask = 0;
    track_mask = 0;
    back_pressure = 0;
  endtask

  // Channel 0 runs at D = U = 32 beside channels 1 to 3. In each round RATIO_0 is written twice at random
  // moments, so that U grows and then grows or shrinks, and channel 0 is then disabled, set back and enabled
  // again. From the first write to the disable its slots are not compared, and after the new enable it must
  // match the model again.
  task automatic port_ratio_write();
    logic [10:0] ratios [0:3];
    logic [31:0] data;
    logic [7:0] counts [1:3];
    longint slot;
    watchdog_ns = $realtime + 700000.0;
    quiet_bench();
    rx_period = 58.8;
    tx_period = 58.8;
    ratios[0] = 11'h100;
    ratios[1] = 11'h101;
    ratios[2] = 11'h303;
    ratios[3] = 11'h300;
    bring_up(0, 8'h0f);
    for (int c = 0; c < 4; c++)
      configure_channel(c, 0, 0, 24'h400000);
    enable_channels(8'h0f);
    wait_running(8'h0f, 60000.0);
    for (int c = 1; c < 4; c++) begin
      read_register(channel_address(c, 16'h10), data);
      counts[c] = data[15:8];
    end

    for (int round = 0; round < 20; round++) begin
      wait_ns(random_real(0.0, 2000.0));

      // from here the poll leaves channel 0 alone and its slots are not compared
      poll_pause = 1;
      wait (!polling);
      read_output_slot(slot);
      close_segment(0, slot - 2, slot - 2);
      add_segment(0, slot - 2, 0, -1, 1, slot - 2, slot - 2);
      tracked[0] = 0;
      known_through[0] = FOREVER;
      poll_pause = 0;
      write_register(channel_address(0, 16'h0c), {21'd0, ratios[round % 4]});
      wait_ns(random_real(1000.0, 8000.0));
      write_register(channel_address(0, 16'h0c), {21'd0, ratios[(round + 2) % 4]});
      wait_ns(8000.0);

      // channel 0 gives 0 from the disable until its new segment
      disable_channels(8'h01);
      read_output_slot(slot);
      add_segment(0, slot + 4, 0, -1, 0, slot + 4, slot + 4);
      write_register(channel_address(0, 16'h0c), 32'h0);
      enable_channels(8'h01);
      wait_running(8'h01, 60000.0);
    end
    wait_ns(4000.0);
    wait_checked(observed_next - 1, 100000.0, "ratio write");

    for (int c = 1; c < 4; c++) begin
      read_register(channel_address(c, 16'h10), data);
      if (data[15:8] != counts[c] || segment_count[c] != 1)
        fail($sformatf("channel %0d realigned while RATIO_0 was written (resync_count %0d, was %0d)", c, data[15:8],
                       counts[c]));
    end
    read_register(16'h0018, data);
    if ((data & 32'h0e0e) != 0)
      fail($sformatf("STICKY %h: channels 1 to 3 overflowed or underflowed while RATIO_0 was written", data[15:0]));
  endtask

  // Eight channels at a step of 2 underflow and start a new segment every 160 slots, each in its own slot.
  // CTRL clears every enable on the core edge of a channel's first take, found from the slot that the DAC
  // shows 17 slots earlier, or a cycle or two either side of it.
  task automatic port_disable_at_start();
    int counts [0:7];
    longint next_start [0:7];
    int order [0:7];
    int offsets [0:7];
    longint slot_after;
    longint reference;
    longint aim;
    longint strobe_edge;
    int target;
    int swap;
    int exact;
    int near;
    bit all;
    watchdog_ns = $realtime + 900000.0;
    quiet_bench();
    rx_period = 58.8;
    tx_period = 58.8;
    offsets[0] = 0;
    offsets[1] = -1;
    offsets[2] = 0;
    offsets[3] = 1;
    offsets[4] = 0;
    offsets[5] = -2;
    offsets[6] = 0;
    offsets[7] = 2;
    bring_up(0, 8'hff);
    for (int c = 0; c < 8; c++)
      configure_channel(c, 0, 0, 24'h800000);

    // flat interpolator taps, so that a segment's first slot carries its first sample
    bulk_load = 1;
    for (int c = 0; c < 8; c++) begin
      for (int w = 0; w < 32; w++)
        memory_load(INT_A, 32 * c + w, {16'd20000, 16'd20000});
    end
    bulk_load = 0;
    swap_banks(8'h00, 8'hff, -1, 1, strobe_edge);

    exact = 0;
    near = 0;
    for (int attempt = 0; attempt < 24; attempt++) begin
      for (int c = 0; c < 8; c++)
        counts[c] = segment_count[c];
      enable_channels(8'hff);
      do begin
        @(axi_sample);
        all = 1;
        for (int c = 0; c < 8; c++) begin
          if (segment_count[c] == counts[c])
            all = 0;
        end
      end while (!all);

      // the next segment of each channel, earliest first
      for (int c = 0; c < 8; c++) begin
        next_start[c] = segment_start[last_segment(c)] + 160;
        order[c] = c;
      end
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          if (next_start[order[j]] < next_start[order[i]]) begin
            swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
        end
      end
      while (observed_next < next_start[order[0]] - 40)
        @(axi_sample);
      poll_pause = 1;
      wait (!polling);

      // Slot t starts 4 core cycles after the DAC shows slot t - 17, and channel c takes in cycle c of it.
      // A CTRL write started on an even edge changes the enables 6 cycles later, so only even edges can
      // be aimed at, and the first channel of the round whose take lands on one is chosen.
      target = -1;
      for (int i = 0; i < 8 && target < 0; i++) begin
        if (order[i] < 2)
          continue;
        wait (observed_next > next_start[order[i]] - 17);
        reference = phantom;
        aim = reference + 4 + order[i] + offsets[attempt % 8];
        if (aim % 2 == 0)
          target = order[i];
      end
      if (target < 0) begin
        wait (observed_next > next_start[order[7]] - 17);
        aim = phantom + 8;
        aim = aim + aim % 2;
      end else if (offsets[attempt % 8] == 0) begin
        exact++;
      end else begin
        near++;
      end
      while (phantom < aim - 6)
        @(posedge core_clk);
      enable_mask = 8'h00;
      write_control();
      read_output_slot(slot_after);
      for (int c = 0; c < 8; c++) begin
        enabled[c] = 0;
        if (segment_open(c))
          close_segment(c, run_confirm[c] + 1, slot_after + 4);
      end
      poll_pause = 0;
      wait_poll();
    end
    wait_checked(observed_next - 1, 100000.0, "disable at start");
    note($sformatf("disable at start: of 24 disables %0d aimed at the edge of a first take, %0d one or two cycles off",
                   exact, near));
  endtask
