  // STEP_c range check on the 24-bit field after the strobe merge
  task automatic port_step_range();
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    watchdog_ns = $realtime + 150000.0;
    bring_up(0, 8'h00);
    address = channel_address(2, 16'h08);

    // bits [31:24] are not part of the field
    write_register(address, 32'h0030_0000);
    expect_write(address, 32'h0140_0000, 4'hf, OKAY, "STEP_2 written 0x01400000");
    expect_register(address, 32'hffff_ffff, 32'h0040_0000, "STEP_2 after 0x01400000");
    expect_write(address, 32'hff40_0000, 4'h8, OKAY, "STEP_2 written 0xff400000 under strobe 0x8");
    expect_register(address, 32'hffff_ffff, 32'h0040_0000, "STEP_2 after 0xff400000 under strobe 0x8");

    // illegal fields, with and without bits above them
    for (int k = 0; k < 7; k++) begin
      case (k)
        0: begin data = 32'h011f_ffff; strobes = 4'hf; end
        1: begin data = 32'hff80_0001; strobes = 4'hf; end
        2: begin data = 32'h0000_0000; strobes = 4'hf; end
        3: begin data = 32'hffff_ffff; strobes = 4'hf; end
        4: begin data = 32'h0010_0000; strobes = 4'h4; end
        5: begin data = 32'hff90_0000; strobes = 4'hc; end
        default: begin data = 32'h0000_0000; strobes = 4'h4; end
      endcase
      expect_write(address, data, strobes, SLVERR, $sformatf("STEP_2 written %h under strobes %b", data, strobes));
      expect_register(address, 32'hffff_ffff, 32'h0040_0000, $sformatf("STEP_2 after %h under strobes %b", data,
                      strobes));
    end

    // limits reached through the merge
    expect_write(address, 32'hff80_0000, 4'h4, OKAY, "STEP_2 upper limit by byte 2");
    expect_write(address, 32'h0000_0001, 4'h1, SLVERR, "STEP_2 one above the upper limit by byte 0");
    expect_register(address, 32'hffff_ffff, 32'h0080_0000, "STEP_2 kept at the upper limit");
    expect_write(address, 32'h0120_0000, 4'hc, OKAY, "STEP_2 lower limit by bytes 2 and 3");
    expect_register(address, 32'hffff_ffff, 32'h0020_0000, "STEP_2 at the lower limit");
    write_register(address, 32'h0040_0000);

    // no poll may be in flight when the next case resets the block
    verify_on = 0;
    poll_on = 0;
    wait (!polling);
  endtask

  // engines: register accesses beside memory accesses, and time-outs counted from the held request
  localparam int REGISTER_RESPONSE_BOUND = 4;
  localparam int TIMEOUT_RESPONSE = 512;

  longint register_response_longest = 0;
  longint engine_write_accept;
  longint engine_write_answer;
  logic [1:0] engine_write_response;
  longint engine_read_accept;
  longint engine_read_answer;
  logic [1:0] engine_read_response;
  logic [31:0] engine_read_data;

  // One write and one read, each presented from its own cycle after the start (a negative start leaves it
  // out), with bready and rready held high. Accept and answer are axi edge numbers: the edge that takes the
  // last part of the request, and the edge that sets the response valid.
  task automatic engine_drive(input logic [15:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] write_strobes, input int write_start, input logic [15:0] read_address,
                              input int read_start);
    int cycle;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit write_done;
    bit read_done;
    poll_pause = 1;
    wait (!polling);
    lock_axi();
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    write_done = write_start < 0;
    read_done = read_start < 0;
    engine_write_accept = -1;
    engine_write_answer = -1;
    engine_write_response = ABORTED;
    engine_read_accept = -1;
    engine_read_answer = -1;
    engine_read_response = ABORTED;
    engine_read_data = 0;
    cycle = 0;
    axi_drive_point();
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobes;
    s_axi_araddr = read_address;
    s_axi_bready = 1;
    s_axi_rready = 1;
    while (!(write_done && read_done)) begin
      s_axi_awvalid = write_start >= 0 && cycle >= write_start && !aw_done;
      s_axi_wvalid = write_start >= 0 && cycle >= write_start && !w_done;
      s_axi_arvalid = read_start >= 0 && cycle >= read_start && !ar_done;
      @(axi_sample);
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1;
      if (aw_done && w_done && engine_write_accept < 0)
        engine_write_accept = axi_cycles + 1;
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1;
        engine_read_accept = axi_cycles + 1;
      end
      if (!write_done && s_axi_bvalid) begin
        write_done = 1;
        engine_write_answer = axi_cycles;
        engine_write_response = s_axi_bresp;
      end
      if (!read_done && s_axi_rvalid) begin
        read_done = 1;
        engine_read_answer = axi_cycles;
        engine_read_response = s_axi_rresp;
        engine_read_data = s_axi_rdata;
      end
      cycle++;
      if (cycle > 2000) begin
        fail($sformatf("engine case: write to %h or read of %h got no response in %0d axi cycles", write_address,
                       read_address, cycle));
        break;
      end
      axi_drive_point();
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    unlock_axi();
    poll_pause = 0;
  endtask

  task automatic engine_expect_register_write(input string what);
    if (engine_write_answer - engine_write_accept > register_response_longest)
      register_response_longest = engine_write_answer - engine_write_accept;
    if (engine_write_response !== OKAY)
      fail($sformatf("%s: register write answered %b", what, engine_write_response));
    if (engine_write_answer - engine_write_accept > REGISTER_RESPONSE_BOUND)
      fail($sformatf("%s: register write answered %0d axi cycles after the slave held it, bound %0d", what,
                     engine_write_answer - engine_write_accept, REGISTER_RESPONSE_BOUND));
  endtask

  task automatic engine_expect_register_read(input logic [31:0] expected, input string what);
    if (engine_read_answer - engine_read_accept > register_response_longest)
      register_response_longest = engine_read_answer - engine_read_accept;
    if (engine_read_response !== OKAY || engine_read_data !== expected)
      fail($sformatf("%s: register read answered %b with %h, expected %h", what, engine_read_response,
                     engine_read_data, expected));
    if (engine_read_answer - engine_read_accept > REGISTER_RESPONSE_BOUND)
      fail($sformatf("%s: register read answered %0d axi cycles after the slave held it, bound %0d", what,
                     engine_read_answer - engine_read_accept, REGISTER_RESPONSE_BOUND));
  endtask

  task automatic engine_expect_timeout(input bit is_write, input string what);
    logic [1:0] response;
    longint latency;
    string direction;
    response = is_write ? engine_write_response : engine_read_response;
    latency = is_write ? engine_write_answer - engine_write_accept : engine_read_answer - engine_read_accept;
    direction = "read";
    if (is_write)
      direction = "write";
    if (response !== SLVERR || latency != TIMEOUT_RESPONSE)
      fail($sformatf("%s: %s answered %b after %0d axi cycles from the held request, expected SLVERR after %0d", what,
                     direction, response, latency, TIMEOUT_RESPONSE));
  endtask

  task automatic port_engines();
    longint strobe_edge;
    longint longest_memory;
    int gap;
    int word;
    int channel;
    int read_waits;
    int write_waits;
    int overtaken;
    watchdog_ns = $realtime + 400000.0;

    // channel 0 on decimator bank A, channels 1 to 7 on bank B, whose macro is then nearly always read
    bring_up(0, 8'hff);
    load_bank(DEC_A, 0, 8'h01);
    swap_banks(8'h01, 8'h00, -1, 1, strobe_edge);
    for (int c = 0; c < 8; c++)
      configure_channel(c, 0, 0, 24'h400000);
    enable_channels(8'hff);
    wait_running(8'hff, 60000.0);

    // a memory access, then a register access of the other direction 2 to 5 cycles later
    read_waits = 0;
    write_waits = 0;
    register_response_longest = 0;
    longest_memory = 0;
    for (int k = 0; k < 24; k++) begin
      gap = 2 + k % 4;
      channel = k % 8;
      word = 32 * (1 + k % 7) + (5 * k) % 32;
      engine_drive(channel_address(channel, 16'h00), down_fcw[channel], 4'hf, gap, address_of(DEC_B, word), 0);
      engine_expect_register_write($sformatf("DOWN_FCW_%0d written %0d cycles after a read of DEC_COEF_B", channel,
                                             gap));
      if (engine_read_response == OKAY && engine_read_data !== loaded_word(DEC_B, word))
        fail($sformatf("DEC_COEF_B word %0d reads %h, expected %h", word, engine_read_data,
                       loaded_word(DEC_B, word)));
      if (engine_read_answer > engine_write_accept + REGISTER_RESPONSE_BOUND)
        read_waits++;
      if (engine_read_answer - engine_read_accept > longest_memory)
        longest_memory = engine_read_answer - engine_read_accept;

      // channel 0's own words in bank B are its shadow, written with the value they hold
      word = (3 * k) % 32;
      engine_drive(address_of(DEC_B, word), loaded_word(DEC_B, word), 4'hf, 0, channel_address(channel, 16'h04), gap);
      engine_expect_register_read(up_fcw[channel], $sformatf("UP_FCW_%0d read %0d cycles after a write to DEC_COEF_B",
                                                              channel, gap));
      if (engine_write_response !== OKAY)
        fail($sformatf("shadow write to DEC_COEF_B word %0d answered %b", word, engine_write_response));
      if (engine_write_answer > engine_read_accept + REGISTER_RESPONSE_BOUND)
        write_waits++;
      if (engine_write_answer - engine_write_accept > longest_memory)
        longest_memory = engine_write_answer - engine_write_accept;
    end
    note($sformatf("engines: register accesses answered within %0d axi cycles, memory accesses within %0d; %0d reads and %0d writes still waited past the bound",
                   register_response_longest, longest_memory, read_waits, write_waits));
    if (read_waits == 0 || write_waits == 0)
      fail($sformatf("engines: no memory access outlasted the register bound (%0d reads, %0d writes), so the case was not exercised",
                     read_waits, write_waits));

    // memory accesses of both directions: one unit takes them in turn, two units at once
    overtaken = 0;
    for (int k = 0; k < 8; k++) begin
      word = 32 * (1 + k % 7) + (7 * k) % 32;
      if (k % 2 == 0) begin
        engine_drive(address_of(DEC_B, k), loaded_word(DEC_B, k), 4'hf, 2, address_of(DEC_B, word), 0);
        if (engine_write_answer <= engine_read_answer)
          fail($sformatf("engines: a decimator write taken 2 cycles after a decimator read was answered at edge %0d, the read at %0d",
                         engine_write_answer, engine_read_answer));
      end else begin
        engine_drive(address_of(DEC_B, k), loaded_word(DEC_B, k), 4'hf, 0, address_of(DEC_B, word), 2);
        if (engine_read_answer <= engine_write_answer)
          fail($sformatf("engines: a decimator read taken 2 cycles after a decimator write was answered at edge %0d, the write at %0d",
                         engine_read_answer, engine_write_answer));
      end
      if (engine_write_response !== OKAY || engine_read_response !== OKAY
          || engine_read_data !== loaded_word(DEC_B, word))
        fail($sformatf("engines: decimator write answered %b, read of word %0d answered %b with %h, expected %h",
                       engine_write_response, word, engine_read_response, engine_read_data,
                       loaded_word(DEC_B, word)));
      engine_drive(address_of(INT_A, 32 * 2 + k), int_word(0, 2, k), 4'hf, 2, address_of(DEC_B, word), 0);
      if (engine_write_response !== OKAY || engine_read_response !== OKAY
          || engine_read_data !== loaded_word(DEC_B, word))
        fail($sformatf("engines: interpolator write answered %b, decimator read of word %0d answered %b with %h, expected %h",
                       engine_write_response, word, engine_read_response, engine_read_data,
                       loaded_word(DEC_B, word)));
      if (engine_write_answer < engine_read_answer)
        overtaken++;
    end
    note($sformatf("engines: %0d of 8 interpolator writes finished while a decimator read taken before them waited",
                   overtaken));
    if (overtaken == 0)
      fail("engines: no interpolator write finished while a decimator read taken before it still waited");

    // core clock stopped with the root gate forced open: every memory access and STICKY write times out
    disable_channels(8'hff);
    verify_on = 0;
    poll_on = 0;
    wait (!polling);
    stop_core();
    engine_drive(address_of(DOWN_TABLE, 11), 32'h1234_5678, 4'hf, 0, address_of(DOWN_TABLE, 12), 0);
    if (engine_write_accept != engine_read_accept)
      fail("engines: a table write and read presented together were taken in different cycles");
    engine_expect_timeout(1, "table write held with a table read");
    engine_expect_timeout(0, "table read held with a table write");
    engine_drive(16'h0018, 32'h0000_ffff, 4'hf, 0, address_of(UP_TABLE, 5), 0);
    engine_expect_timeout(1, "STICKY write held with a table read");
    engine_expect_timeout(0, "table read held with a STICKY write");
    engine_drive(address_of(DEC_B, 5), ~loaded_word(DEC_B, 5), 4'hf, 0, 16'h0000, 3);
    engine_expect_timeout(1, "shadow write with the core stopped");
    engine_expect_register_read(32'h5352_0001, "ID read behind a shadow write with the core stopped");
    engine_drive(16'h0018, 32'h0000_ffff, 4'hf, 0, 16'h0004, 2);
    engine_expect_timeout(1, "STICKY write with the core stopped");
    engine_expect_register_read({23'd0, clock_force, enable_mask}, "CTRL read behind a STICKY write");
    engine_drive(channel_address(3, 16'h00), down_fcw[3], 4'hf, 4, address_of(UP_TABLE, 6), 0);
    engine_expect_timeout(0, "table read with the core stopped");
    engine_expect_register_write("DOWN_FCW_3 written behind a table read with the core stopped");

    // held together, a read follows the write of its register, and a read of STICKY the clear
    engine_drive(channel_address(3, 16'h04), 32'h5a5a_0003, 4'hf, 0, channel_address(3, 16'h04), 0);
    engine_expect_register_write("UP_FCW_3 written with a read of it held in the same cycle");
    engine_expect_register_read(32'h5a5a_0003, "UP_FCW_3 read with a write of it held in the same cycle");
    engine_drive(channel_address(3, 16'h04), up_fcw[3], 4'hf, 0, -1, -1);
    engine_expect_register_write("UP_FCW_3 written back");
    engine_drive(16'h0018, 32'h0000_ffff, 4'hf, 0, 16'h0000, 0);
    engine_expect_timeout(1, "STICKY write held with a read of ID");
    engine_expect_register_read(32'h5352_0001, "ID read held with a STICKY write");
    engine_drive(16'h0018, 32'h0000_ffff, 4'hf, 0, 16'h0018, 0);
    engine_expect_timeout(1, "STICKY write held with a read of STICKY");
    if (engine_read_response !== OKAY || engine_read_answer <= engine_write_answer)
      fail($sformatf("read of STICKY held with a STICKY write answered %b at axi edge %0d, the write at edge %0d",
                     engine_read_response, engine_read_answer, engine_write_answer));
    note($sformatf("engines: with the core stopped, register accesses answered within %0d axi cycles, time-outs after %0d",
                   register_response_longest, TIMEOUT_RESPONSE));
    start_core();
    core_wait(40);
    memory_expect(DOWN_TABLE, 11, "down table word after a timed-out write");
    memory_expect(DEC_B, 5, "shadow word after a timed-out write");
  endtask

  // time-out edge: writes that time out while the core clock is stopped, with the clock back at or
  // around the time-out edge E + 512
  localparam int EDGE_TRIALS = 11;

  int edge_resumed;

  // Trials 0 to 2 stop the clock before the write and resume it at E + 511, E + 512 and E + 513. Later
  // trials keep it running at the write, stop it after core edge (trial - 3) counted from E, and
  // resume it at E + 512, so that a unit can be left with a request it saw before the stop.
  task automatic edge_clock(input int trial);
    longint target;
    wait (engine_write_accept >= 0);
    if (trial >= 3) begin
      for (int k = 0; k <= trial - 3; k++)
        @(posedge core_clk);
      core_run = 0;
      target = engine_write_accept + TIMEOUT_RESPONSE;
    end else
      target = engine_write_accept + TIMEOUT_RESPONSE - 1 + trial;
    wait (axi_cycles >= target - 1);
    core_run = 1;
    @(posedge core_clk);
    edge_resumed = axi_cycles;
    if (edge_resumed != target)
      fail($sformatf("time-out edge: the core clock resumed at axi edge %0d, meant for %0d", edge_resumed, target));
  endtask

  task automatic edge_drive(input int trial, input logic [15:0] address, input logic [31:0] data);
    if (trial < 3)
      stop_core();
    engine_write_accept = -1;
    fork
      engine_drive(address, data, 4'hf, 0, -1, -1);
      edge_clock(trial);
    join
    core_wait(20);
  endtask

  // The answer and the effect must agree. With the clock stopped through the time-out edge the
  // write has not completed, so it ends with SLVERR.
  task automatic edge_expect(input int trial, input bit changed, input string what);
    string answer;
    string effect;
    answer = engine_write_response === OKAY ? "OKAY" : "SLVERR";
    effect = changed ? "was" : "was not";
    if (engine_write_response !== OKAY && engine_write_response !== SLVERR)
      fail($sformatf("%s, trial %0d: answered %b", what, trial, engine_write_response));
    else if ((engine_write_response === OKAY) != changed)
      fail($sformatf("%s, clock back at axi edge E + %0d (trial %0d): answered %s, but the write %s done", what,
                     edge_resumed - engine_write_accept, trial, answer, effect));
    if (engine_write_response === SLVERR && engine_write_answer - engine_write_accept != TIMEOUT_RESPONSE)
      fail($sformatf("%s, trial %0d: SLVERR after %0d axi cycles from the held request, expected %0d", what, trial,
                     engine_write_answer - engine_write_accept, TIMEOUT_RESPONSE));
    if ((trial == 1 || trial == 2) && engine_write_response !== SLVERR)
      fail($sformatf("%s, clock back at axi edge E + %0d: answered %b, expected SLVERR", what,
                     edge_resumed - engine_write_accept, engine_write_response));
  endtask

  // underflow on channels 0 and 1 at step 2, overflow on channels 2 and 3 at step 0.5
  task automatic edge_sticky_fill(output logic [31:0] sticky);
    longint started;
    for (int c = 0; c < 4; c++)
      configure_channel(c, 0, 0, c < 2 ? 24'h800000 : 24'h200000);
    enable_mask = 8'h0f;
    write_control();
    started = axi_cycles;
    forever begin
      read_register(16'h0018, sticky);
      if ((sticky[15:0] & 16'h030c) == 16'h030c)
        break;
      if (axi_cycles - started > 20000) begin
        fail($sformatf("time-out edge: STICKY %h, expected 030c from four channels at the step limits", sticky[15:0]));
        break;
      end
      axi_wait(64);
    end
    enable_mask = 0;
    write_control();
    core_wait(200);
    read_register(16'h0018, sticky);
  endtask

  task automatic port_timeout_edge();
    int regions [4];
    string names [4];
    int word;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [31:0] sticky;
    logic [1:0] response;
    int okay_count;
    int slverr_count;
    watchdog_ns = $realtime + 2.0e6;
    regions = '{DEC_A, INT_A, DOWN_TABLE, UP_TABLE};
    names = '{"DEC_COEF_A", "INT_COEF_A", "DOWN_TABLE", "UP_TABLE"};

    // every channel off, root gate forced open, bank A the shadow of every channel
    bring_up(0, 8'hff);
    verify_on = 0;
    poll_on = 0;
    wait (!polling);
    okay_count = 0;
    slverr_count = 0;

    // a write to each unit
    for (int u = 0; u < 4; u++) begin
      for (int t = 0; t < EDGE_TRIALS; t++) begin
        word = 16 + 3 * t;
        old_word = random_word();
        new_word = ~old_word;
        memory_load(regions[u], word, old_word);
        edge_drive(t, address_of(regions[u], word), new_word);
        axi_read(address_of(regions[u], word), data, response);
        if (response !== OKAY || (data !== old_word && data !== new_word))
          fail($sformatf("time-out edge: %s word %0d read %b with %h after trial %0d, expected %h or %h", names[u],
                         word, response, data, t, old_word, new_word));
        edge_expect(t, data === new_word, $sformatf("write to %s word %0d", names[u], word));
        if (engine_write_response === OKAY)
          okay_count++;
        else
          slverr_count++;
        memory_load(regions[u], word, data);
      end
    end

    // a STICKY write with bits set, refilled after each clear
    edge_sticky_fill(sticky);
    for (int t = 0; t < EDGE_TRIALS; t++) begin
      if (sticky[15:0] == 16'h0000)
        edge_sticky_fill(sticky);
      edge_drive(t, 16'h0018, 32'h0000_ffff);
      read_register(16'h0018, data);
      if (data[15:0] !== sticky[15:0] && data[15:0] !== 16'h0000)
        fail($sformatf("time-out edge: STICKY reads %h after trial %0d, expected %h or 0000", data[15:0], t,
                       sticky[15:0]));
      edge_expect(t, data[15:0] === 16'h0000, "STICKY write");
      if (engine_write_response === OKAY)
        okay_count++;
      else
        slverr_count++;
      sticky = data;
    end
    note($sformatf("time-out edge: %0d writes answered OKAY and done, %0d answered SLVERR and not done",
                   okay_count, slverr_count));
    if (okay_count == 0 || slverr_count == 0)
      fail("time-out edge: the trials gave only one kind of answer, so the case was not exercised");
  endtask
