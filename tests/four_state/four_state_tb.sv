`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 7.2727;
  localparam real STREAM_PERIOD = 58.8;
  localparam real TIMEOUT_NS = 200000.0;
  localparam int WANTED_SAMPLES = 64;

  logic        core_clk;
  logic        axi_clk;
  logic        rx_clk;
  logic        tx_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        rx_rst_n;
  logic        tx_rst_n;
  logic [13:0] adc_data;
  logic        adc_valid;
  logic        frame_strobe;
  wire  [15:0] dac_data;
  wire         dac_valid;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  src_translator dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .rx_clk(rx_clk),
    .tx_clk(tx_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .rx_rst_n(rx_rst_n),
    .tx_rst_n(tx_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .frame_strobe(frame_strobe),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit      checking;
  bit      failed;
  longint  core_edges;
  longint  rx_edges;
  longint  tx_edges;
  longint  output_changes;
  longint  samples;
  longint  nonzero_samples;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("FOUR STATE FAIL: %s at %0.1f ns", message, $realtime);
    end
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  // core and axi from one process, so that their rising edges fall in the same time step
  initial begin
    core_clk = 0;
    axi_clk = 0;
    core_edges = 0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1;
      if (core_edges % 2 == 0)
        axi_clk = 1;
      else
        axi_clk = 0;
      core_edges = core_edges + 1;
      #(CORE_PERIOD / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    rx_clk = 0;
    rx_edges = 0;
    #5.3;
    forever begin
      rx_clk = 1;
      rx_edges = rx_edges + 1;
      #(STREAM_PERIOD / 2.0);
      rx_clk = 0;
      #(STREAM_PERIOD / 2.0);
    end
  end

  initial begin
    tx_clk = 0;
    tx_edges = 0;
    #21.7;
    forever begin
      tx_clk = 1;
      tx_edges = tx_edges + 1;
      #(STREAM_PERIOD / 2.0);
      tx_clk = 0;
      #(STREAM_PERIOD / 2.0);
    end
  end

  // control outputs
  function automatic string unknown_outputs();
    string found;
    found = "";
    if ($isunknown(dac_valid)) found = {found, " dac_valid"};
    if ($isunknown(s_axi_awready)) found = {found, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) found = {found, " s_axi_wready"};
    if ($isunknown(s_axi_bresp)) found = {found, " s_axi_bresp"};
    if ($isunknown(s_axi_bvalid)) found = {found, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) found = {found, " s_axi_arready"};
    if ($isunknown(s_axi_rdata)) found = {found, " s_axi_rdata"};
    if ($isunknown(s_axi_rresp)) found = {found, " s_axi_rresp"};
    if ($isunknown(s_axi_rvalid)) found = {found, " s_axi_rvalid"};
    if ($isunknown(scan_out)) found = {found, " scan_out"};
    return found;
  endfunction

  wire [61:0] controls = {dac_valid, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                          s_axi_rdata, s_axi_rresp, s_axi_rvalid, scan_out};

  always @(controls or checking) begin
    if (checking) begin
      output_changes = output_changes + 1;
      if ($isunknown(controls))
        fail($sformatf("unknown control output:%s", unknown_outputs()));
    end
  end

  always @(dac_valid or dac_data or checking) begin
    if (checking && dac_valid === 1'b1 && $isunknown(dac_data))
      fail($sformatf("dac_data is %b while dac_valid is 1", dac_data));
  end

  always @(posedge tx_clk) begin
    if (checking && dac_valid === 1'b1) begin
      samples = samples + 1;
      if (dac_data !== 16'd0)
        nonzero_samples = nonzero_samples + 1;
    end
  end

  // adc stream, a triangle that keeps every sample known
  initial begin
    int level;
    int direction;
    level = 0;
    direction = 1;
    adc_data = '0;
    adc_valid = 1'b0;
    forever begin
      @(posedge rx_clk);
      #2.0;
      adc_valid = rx_rst_n;
      adc_data = 14'(level);
      level = level + 200 * direction;
      if (level > 3000 || level < -3000)
        direction = -direction;
    end
  end

  // axi transfers
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int cycles;
    @(posedge axi_clk);
    #1.0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1;
      #1.0;
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      cycles = cycles + 1;
      if (cycles > 2000)
        fail($sformatf("write to 0x%04h not accepted", address));
    end
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles = cycles + 1;
      if (cycles > 2000)
        fail($sformatf("write to 0x%04h got no response", address));
    end while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write to 0x%04h ended with response %b", address, s_axi_bresp));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int cycles;
    @(posedge axi_clk);
    #1.0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles = cycles + 1;
      if (cycles > 2000)
        fail($sformatf("read of 0x%04h not accepted", address));
    end while (s_axi_arready !== 1'b1);
    #1.0;
    s_axi_arvalid = 1'b0;
    cycles = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      cycles = cycles + 1;
      if (cycles > 2000)
        fail($sformatf("read of 0x%04h got no response", address));
    end
    if (s_axi_rresp !== 2'b00)
      fail($sformatf("read of 0x%04h ended with response %b", address, s_axi_rresp));
    data = s_axi_rdata;
    @(posedge axi_clk);
  endtask

  task automatic pulse_strobe();
    @(posedge core_clk);
    #1.0;
    frame_strobe = 1'b1;
    @(posedge core_clk);
    #1.0;
    frame_strobe = 1'b0;
  endtask

  // watchdog
  initial begin
    #(TIMEOUT_NS);
    fail($sformatf("watchdog, %0d dac samples seen, %0d of them nonzero", samples, nonzero_samples));
  end

  initial begin
    logic [31:0] value;
    int polls;

    checking = 0;
    failed = 0;
    output_changes = 0;
    samples = 0;
    nonzero_samples = 0;

    // every input known from the start
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    frame_strobe = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // The resets are held for the specification's minimum length with every clock running,
    // and the outputs are judged from then on.
    wait (core_edges >= 40 && rx_edges >= 5 && tx_edges >= 5 && $realtime >= 300.0);
    checking = 1;
    note("resets have acted, outputs are checked from here");

    #3.1 axi_rst_n = 1'b1;
    #11.9 core_rst_n = 1'b1;
    #20.3 rx_rst_n = 1'b1;
    #27.6 tx_rst_n = 1'b1;

    polls = 0;
    do begin
      axi_read(16'h0014, value);
      polls = polls + 1;
      if (polls > 100)
        fail($sformatf("domains still in reset, DOMAIN 0x%08h", value));
    end while (value[2:0] !== 3'b000);
    note($sformatf("every domain out of reset, DOMAIN 0x%08h", value));

    axi_read(16'h0000, value);
    if (value !== 32'h5352_0001)
      fail($sformatf("ID reads 0x%08h", value));

    // tables and channel 0's shadow banks, then a swap with the clock forced on
    axi_write(16'h0004, 32'h0000_0100);
    axi_write(16'h2000, 32'h0000_7fff);
    axi_write(16'h2400, 32'h0000_7fff);
    for (int word = 0; word < 32; word++) begin
      axi_write(16'h1400 + 16'(4 * word), 32'h0200_0200);
      axi_write(16'h1c00 + 16'(4 * word), 32'h4000_4000);
    end
    axi_write(16'h0008, 32'h0000_0101);
    pulse_strobe();
    repeat (20) @(posedge core_clk);
    axi_read(16'h000c, value);
    if (value[0] !== 1'b1 || value[8] !== 1'b1)
      fail($sformatf("channel 0 did not swap to bank B, BANK 0x%08h", value));

    // channel 0 at D = U = 32
    axi_write(16'h0004, 32'h0000_0001);
    note("channel 0 enabled");
    wait (nonzero_samples >= WANTED_SAMPLES);
    axi_read(16'h0110, value);
    note($sformatf("STATUS_0 0x%08h", value));
    axi_read(16'h0020, value);
    note($sformatf("N_IN %0d", value));
    axi_read(16'h0024, value);
    note($sformatf("N_OUT %0d", value));

    if (!failed) begin
      $display("checked %0d output changes and %0d dac samples (%0d nonzero) in %0d core cycles",
               output_changes, samples, nonzero_samples, core_edges);
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
