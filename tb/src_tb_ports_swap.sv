  // two strobes at edges first and first + gap, arming 'armed' before them; each bit must toggle once
  task automatic close_strobe_pair(input logic [15:0] armed, input int gap, input int phase);
    logic [31:0] bank;
    logic [31:0] data;
    longint first;
    longint edge_one;
    longint edge_two;
    read_register(16'h000c, bank);
    write_register(16'h0008, {16'd0, armed});
    @(posedge axi_clk);
    first = phantom + 40 + phase;
    strobe_at(first, edge_one);
    strobe_at(first + gap, edge_two);
    if (edge_one != first || edge_two != first + gap)
      fail($sformatf("close strobes at edges %0d and %0d, planned %0d and %0d", edge_one, edge_two, first,
                     first + gap));
    core_wait(20);
    read_register(16'h000c, data);
    if (data[15:0] !== (bank[15:0] ^ armed))
      fail($sformatf("close strobes %0d cycles apart, first at edge %0d (%s an axi edge): BANK %h, expected %h (before %h, armed %h)",
                     gap, first, (first % 2 == 0) ? "on" : "off", data[15:0], bank[15:0] ^ armed, bank[15:0], armed));
    expect_register(16'h0008, 32'h0000_ffff, 32'h0, $sformatf("ARM after close strobes %0d cycles apart", gap));
  endtask

  // bits of 'armed' set again by a write that lands with the first swap's clear: each must toggle once more,
  // at the second strobe or at a later one
  task automatic close_strobe_rearm(input logic [15:0] armed, input logic [15:0] again, input int gap,
                                    input int phase);
    logic [31:0] bank;
    logic [31:0] data;
    logic [31:0] pending;
    longint origin;
    longint first;
    longint edge_one;
    longint edge_two;
    read_register(16'h000c, bank);
    write_register(16'h0008, {16'd0, armed});
    axi_wait(8);
    @(posedge axi_clk);
    origin = phantom;
    first = origin + 2 - phase;

    // write presented at origin + 2 and taken at origin + 4
    fork
      write_register(16'h0008, {16'd0, again});
      begin
        strobe_at(first, edge_one);
        strobe_at(first + gap, edge_two);
      end
    join
    if (edge_one != first || edge_two != first + gap)
      fail($sformatf("re-arm strobes at edges %0d and %0d, planned %0d and %0d", edge_one, edge_two, first,
                     first + gap));

    // a write lands at an axi edge after the one that takes it, so here after the first strobe's edge 3
    if (write_address_stamp < first + 2)
      fail($sformatf("re-arm write taken at edge %0d, too early for the first strobe at %0d", write_address_stamp,
                     first));
    core_wait(20);
    read_register(16'h000c, data);
    read_register(16'h0008, pending);
    if (!((data[15:0] === (bank[15:0] ^ armed) && pending[15:0] === again)
          || (data[15:0] === (bank[15:0] ^ armed ^ again) && pending[15:0] === 16'd0)))
      fail($sformatf("re-arm of %h taken at edge %0d, strobes %0d cycles apart from edge %0d: BANK %h, ARM %h (before %h, armed %h)",
                     again, write_address_stamp, gap, first, data[15:0], pending[15:0], bank[15:0], armed));
    if (pending[15:0] != 0) begin
      strobe_at(phantom + 20, edge_one);
      core_wait(20);
      expect_register(16'h000c, 32'h0000_ffff, {16'd0, bank[15:0] ^ armed ^ again},
                      "BANK after the strobe that follows a re-arm");
      expect_register(16'h0008, 32'h0000_ffff, 32'h0, "ARM after the strobe that follows a re-arm");
    end
  endtask

  // no channel runs, so the swaps need no loaded bank and the bench's model reads nothing
  task automatic port_close_strobes();
    logic [31:0] data;
    longint strobe_edge;
    watchdog_ns = $realtime + 200000.0;
    bring_up(0, 8'h00);
    poll_on = 0;

    // BANK to 0x38f7, as in the report
    read_register(16'h000c, data);
    write_register(16'h0008, {16'd0, data[15:0] ^ 16'h38f7});
    strobe_at(phantom + 40, strobe_edge);
    core_wait(20);
    expect_register(16'h000c, 32'h0000_ffff, 32'h38f7, "BANK before the close strobes");

    // strobes 2, 1 and 3 cycles apart, in both axi phases
    close_strobe_pair(16'h61bd, 2, 0);
    close_strobe_pair(16'h61bd, 2, 1);
    close_strobe_pair(16'h61bd, 1, 0);
    close_strobe_pair(16'h61bd, 1, 1);
    close_strobe_pair(16'h61bd, 3, 0);
    close_strobe_pair(16'h61bd, 3, 1);
    close_strobe_pair(16'h9e42, 2, 1);

    // armed again as the clear lands, then a later strobe
    close_strobe_rearm(16'h61bd, 16'h2105, 2, 0);
    close_strobe_rearm(16'h61bd, 16'h2105, 2, 1);
    close_strobe_rearm(16'h61bd, 16'h2105, 3, 0);
    close_strobe_rearm(16'h61bd, 16'h2105, 3, 1);

    // armed again after ARM reads 0, then a single strobe
    write_register(16'h0008, 32'h0000_61bd);
    strobe_at(phantom + 40, strobe_edge);
    core_wait(20);
    read_register(16'h000c, data);
    write_register(16'h0008, 32'h0000_61bd);
    strobe_at(phantom + 40, strobe_edge);
    core_wait(20);
    expect_register(16'h000c, 32'h0000_ffff, {16'd0, data[15:0] ^ 16'h61bd}, "BANK after a re-arm and a strobe");
    expect_register(16'h0008, 32'h0000_ffff, 32'h0, "ARM after a re-arm and a strobe");
    note("close strobes checked");
  endtask
