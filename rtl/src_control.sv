module src_control
  import src_pkg::*;
(
  input  logic                           axi_clk,
  input  logic                           axi_rst_n,

  input  logic [15:0]                    s_axi_awaddr,
  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [31:0]                    s_axi_wdata,
  input  logic [3:0]                     s_axi_wstrb,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  output logic [1:0]                     s_axi_bresp,
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  input  logic [15:0]                    s_axi_araddr,
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  output logic [31:0]                    s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,

  input  logic                           core_in_reset,
  input  logic                           rx_in_reset,
  input  logic                           tx_in_reset,
  input  logic                           gate_en,
  input  logic [1:0]                     gclk_ticks,

  output logic [CHANNELS-1:0]            chan_enable,
  output logic [CHANNELS-1:0]            track,
  output logic                           clock_force,
  output logic [2:0]                     soft_reset,
  output logic                           access_pending,
  output logic [CHANNELS*32-1:0]         down_fcw,
  output logic [CHANNELS*32-1:0]         up_fcw,
  output logic [CHANNELS*STEP_WIDTH-1:0] step,
  output logic [CHANNELS-1:0]            step_write,
  output logic [CHANNELS*3-1:0]          dcode,
  output logic [CHANNELS*3-1:0]          ucode,

  output logic [CHANNELS-1:0]            arm_dec,
  output logic [CHANNELS-1:0]            arm_int,
  input  logic [CHANNELS-1:0]            arm_clear_dec,
  input  logic [CHANNELS-1:0]            arm_clear_int,
  input  logic [CHANNELS-1:0]            dec_bank,
  input  logic [CHANNELS-1:0]            int_bank,

  input  logic [31:0]                    n_in,
  input  logic [31:0]                    n_out,
  input  logic [CHANNELS*16-1:0]         start_n,
  input  logic [CHANNELS*16-1:0]         swap_j,
  input  logic [CHANNELS*16-1:0]         swap_t,
  input  logic [CHANNELS*2-1:0]          state,
  input  logic [CHANNELS*4-1:0]          fill,
  input  logic [CHANNELS*8-1:0]          resync_count,
  input  logic [CHANNELS*32-1:0]         sync,
  input  logic [CHANNELS-1:0]            overflow,
  input  logic [CHANNELS-1:0]            underflow,
  output logic [2*CHANNELS-1:0]          sticky_clear,
  input  logic [CHANNELS*32-1:0]         trim_status,
  input  logic [CHANNELS*STEP_WIDTH-1:0] step_eff,

  input  logic [31:0]                    rx_offered,
  input  logic [31:0]                    rx_accepted,
  input  logic [31:0]                    rx_resume,

  output logic [31:0]                    host_wdata,
  output logic [31:0]                    host_wmask,
  output logic                           dec_host_req,
  output logic                           dec_host_expiring,
  output logic                           dec_host_we,
  output logic [7:0]                     dec_host_addr,
  output logic                           dec_host_sel,
  input  logic                           dec_host_done,
  input  logic                           dec_host_err,
  input  logic [31:0]                    dec_host_rdata,
  output logic                           int_host_req,
  output logic                           int_host_expiring,
  output logic                           int_host_we,
  output logic [7:0]                     int_host_addr,
  output logic                           int_host_sel,
  input  logic                           int_host_done,
  input  logic                           int_host_err,
  input  logic [31:0]                    int_host_rdata,
  output logic                           down_host_req,
  output logic                           down_host_expiring,
  output logic                           down_host_we,
  output logic [7:0]                     down_host_addr,
  input  logic                           down_host_done,
  input  logic                           down_host_err,
  input  logic [31:0]                    down_host_rdata,
  output logic                           up_host_req,
  output logic                           up_host_expiring,
  output logic                           up_host_we,
  output logic [7:0]                     up_host_addr,
  input  logic                           up_host_done,
  input  logic                           up_host_err,
  input  logic [31:0]                    up_host_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5352_0001;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [23:0] STEP_RESET = 24'h40_0000;
  localparam logic [STEP_WIDTH-1:0] STEP_MIN = 24'h20_0000;
  localparam logic [STEP_WIDTH-1:0] STEP_MAX = 24'h80_0000;
  localparam int TIMEOUT_CYCLES = 512;
  localparam int TIMER_WIDTH = $clog2(TIMEOUT_CYCLES);

  // word index of the registers below 0x100
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CTRL = 6'h01;
  localparam logic [5:0] REG_ARM = 6'h02;
  localparam logic [5:0] REG_BANK = 6'h03;
  localparam logic [5:0] REG_SOFT_RESET = 6'h04;
  localparam logic [5:0] REG_DOMAIN = 6'h05;
  localparam logic [5:0] REG_STICKY = 6'h06;
  localparam logic [5:0] REG_N_IN = 6'h08;
  localparam logic [5:0] REG_N_OUT = 6'h09;
  localparam logic [5:0] REG_RX_OFFERED = 6'h0A;
  localparam logic [5:0] REG_RX_ACCEPTED = 6'h0B;
  localparam logic [5:0] REG_RX_RESUME = 6'h0C;

  // groups of eight channel words below 0x100, address bits [7:5]
  localparam logic [2:0] GROUP_TRIM = 3'd2;
  localparam logic [2:0] GROUP_STEP_EFF = 3'd3;

  // word index within a channel's block
  localparam logic [2:0] CH_DOWN_FCW = 3'd0;
  localparam logic [2:0] CH_UP_FCW = 3'd1;
  localparam logic [2:0] CH_STEP = 3'd2;
  localparam logic [2:0] CH_RATIO = 3'd3;
  localparam logic [2:0] CH_STATUS = 3'd4;
  localparam logic [2:0] CH_SYNC = 3'd5;
  localparam logic [2:0] CH_START = 3'd6;
  localparam logic [2:0] CH_SWAP = 3'd7;

  // memory regions, address bits [15:10]
  localparam logic [5:0] MEM_DEC_A = 6'd4;
  localparam logic [5:0] MEM_DEC_B = 6'd5;
  localparam logic [5:0] MEM_INT_A = 6'd6;
  localparam logic [5:0] MEM_INT_B = 6'd7;
  localparam logic [5:0] MEM_DOWN = 6'd8;
  localparam logic [5:0] MEM_UP = 6'd9;

  // units of the host memory port
  localparam int UNITS = 4;
  localparam int UNIT_DEC = 0;
  localparam int UNIT_INT = 1;
  localparam int UNIT_DOWN = 2;
  localparam int UNIT_UP = 3;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_CLAIM,
    WRITE_WAIT,
    WRITE_REQ,
    WRITE_STICKY
  } write_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_CLAIM,
    READ_WAIT,
    READ_REQ
  } read_state_t;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic logic is_memory(input logic [5:0] region);
    return (region >= MEM_DEC_A) && (region <= MEM_UP);
  endfunction

  function automatic logic [UNITS-1:0] unit_of(input logic [5:0] region);
    logic [UNITS-1:0] unit;
    unit[UNIT_DEC] = (region == MEM_DEC_A) || (region == MEM_DEC_B);
    unit[UNIT_INT] = (region == MEM_INT_A) || (region == MEM_INT_B);
    unit[UNIT_DOWN] = (region == MEM_DOWN);
    unit[UNIT_UP] = (region == MEM_UP);
    return unit;
  endfunction

  write_state_t             write_state;
  read_state_t              read_state;
  logic                     aw_full;
  logic                     w_full;
  logic                     ar_full;
  logic [15:2]              write_addr;
  logic [31:0]              write_data;
  logic [3:0]               write_strobe;
  logic [15:2]              read_addr;
  logic                     b_handshake;
  logic                     r_handshake;
  logic                     aw_full_next;
  logic                     w_full_next;
  logic                     ar_full_next;
  logic                     write_held;
  logic                     read_held;
  logic                     write_start;
  logic                     read_start;
  logic                     read_sticky;
  logic                     read_after_sticky;
  logic [TIMER_WIDTH-1:0]   write_timer;
  logic [TIMER_WIDTH-1:0]   read_timer;
  logic                     write_timeout;
  logic                     read_timeout;
  logic [1:0]               ticks_start;
  logic                     ticks_elapsed;
  logic [2*CHANNELS-1:0]    sticky_hold;
  logic                     sticky_expiring;

  // host memory port
  logic [UNITS-1:0]         unit_done;
  logic [UNITS-1:0]         unit_err;
  logic [31:0]              unit_rdata [UNITS];
  logic [UNITS-1:0]         unit_request;
  logic [UNITS-1:0]         unit_expiring;
  logic [UNITS-1:0]         unit_we;
  logic [7:0]               unit_addr [UNITS];
  logic [UNITS-1:0]         unit_sel;
  logic [UNITS-1:0]         write_unit;
  logic [UNITS-1:0]         read_unit;
  logic [UNITS-1:0]         write_holds;
  logic [UNITS-1:0]         read_holds;
  logic                     write_claim;
  logic                     read_claim;
  logic                     write_grant;
  logic                     read_grant;
  logic                     write_raise;
  logic                     read_raise;
  logic                     write_drop;
  logic                     read_drop;
  logic                     write_done;
  logic                     write_err;
  logic                     read_done;
  logic                     read_err;
  logic [31:0]              read_rdata;

  logic [CHANNELS-1:0]      ctrl_enable;
  logic                     ctrl_clock_force;
  logic [CHANNELS-1:0]      ctrl_track;
  logic [CHANNELS-1:0]      step_written;
  logic [CHANNELS-1:0]      arm_dec_reg;
  logic [CHANNELS-1:0]      arm_int_reg;
  logic [2:0]               soft_reset_reg;
  logic [31:0]              down_fcw_reg [CHANNELS];
  logic [31:0]              up_fcw_reg [CHANNELS];
  logic [STEP_WIDTH-1:0]    step_reg [CHANNELS];
  logic [2:0]               dcode_reg [CHANNELS];
  logic [2:0]               ucode_reg [CHANNELS];

  // write decode
  logic                     write_global;
  logic                     write_per_channel;
  logic [5:0]               write_index;
  logic [2:0]               write_channel;
  logic [2:0]               write_field;
  logic                     write_memory;
  logic                     write_sticky;
  logic                     write_error;
  logic                     register_write;
  logic [31:0]              write_old;
  logic [31:0]              write_merged;
  logic                     step_legal;

  // read decode
  logic                     read_memory;
  logic [2:0]               read_channel;
  logic [2:0]               read_group_channel;
  logic [31:0]              register_read_data;
  logic                     register_read_error;

  // channel handshakes
  assign b_handshake = s_axi_bvalid & s_axi_bready;
  assign r_handshake = s_axi_rvalid & s_axi_rready;

  // an address or data beat is held until its response has been taken, which
  // keeps one write and one read in progress at most
  assign aw_full_next = (aw_full | (s_axi_awvalid & s_axi_awready)) & ~b_handshake;
  assign w_full_next = (w_full | (s_axi_wvalid & s_axi_wready)) & ~b_handshake;
  assign ar_full_next = (ar_full | (s_axi_arvalid & s_axi_arready)) & ~r_handshake;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      s_axi_awready <= ~aw_full_next;
      s_axi_wready <= ~w_full_next;
      s_axi_arready <= ~ar_full_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_addr <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_addr <= s_axi_araddr[15:2];
    end
  end

  // A request is held from the cycle in which the slave has all of it until its response is given. A read
  // held when a write starts waits one cycle, so that it sees that write, and a read of STICKY held when a
  // STICKY write starts waits for the clear.
  assign write_held = aw_full & w_full & ~s_axi_bvalid;
  assign read_held = ar_full & ~s_axi_rvalid;
  assign write_start = write_held & (write_state == WRITE_IDLE);
  assign read_start = read_held & (read_state == READ_IDLE) & ~write_start
                      & ~(read_after_sticky & (write_state == WRITE_STICKY));

  // write decode
  assign write_global = (write_addr[15:8] == 8'h00);
  assign write_per_channel = (write_addr[15:8] == 8'h01);
  assign write_index = write_addr[7:2];
  assign write_channel = write_addr[7:5];
  assign write_field = write_addr[4:2];
  assign write_memory = is_memory(write_addr[15:10]);
  assign write_sticky = write_global & (write_index == REG_STICKY);

  always_comb begin
    write_old = '0;
    if (write_global) begin
      case (write_index)
        REG_CTRL: write_old = {8'd0, ctrl_track, 7'd0, ctrl_clock_force, ctrl_enable};
        REG_SOFT_RESET: write_old = {29'd0, soft_reset_reg};
        default: write_old = '0;
      endcase
    end else begin
      case (write_field)
        CH_DOWN_FCW: write_old = down_fcw_reg[write_channel];
        CH_UP_FCW: write_old = up_fcw_reg[write_channel];
        CH_STEP: write_old = {8'd0, step_reg[write_channel]};
        CH_RATIO: write_old = {21'd0, ucode_reg[write_channel], 5'd0, dcode_reg[write_channel]};
        default: write_old = '0;
      endcase
    end
  end

  assign write_merged = merge_bytes(write_old, write_data, write_strobe);
  assign step_legal = (write_merged[STEP_WIDTH-1:0] >= STEP_MIN) && (write_merged[STEP_WIDTH-1:0] <= STEP_MAX);

  always_comb begin
    write_error = 1'b1;
    if (write_global) begin
      case (write_index)
        REG_CTRL: write_error = 1'b0;
        REG_ARM: write_error = 1'b0;
        REG_SOFT_RESET: write_error = 1'b0;
        REG_STICKY: write_error = 1'b0;
        default: write_error = 1'b1;
      endcase
    end else if (write_per_channel) begin
      case (write_field)
        CH_DOWN_FCW: write_error = 1'b0;
        CH_UP_FCW: write_error = 1'b0;
        CH_STEP: write_error = ~step_legal;
        CH_RATIO: write_error = 1'b0;
        default: write_error = 1'b1;
      endcase
    end else if (write_memory) begin
      write_error = 1'b0;
    end
  end

  assign register_write = write_start & ~write_memory & ~write_sticky & ~write_error;

  // global registers
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ctrl_enable <= '0;
      ctrl_clock_force <= 1'b0;
      ctrl_track <= '0;
      soft_reset_reg <= '0;
    end else begin
      if (register_write && write_global && (write_index == REG_CTRL)) begin
        ctrl_enable <= write_merged[CHANNELS-1:0];
        ctrl_clock_force <= write_merged[8];
        ctrl_track <= write_merged[16 +: CHANNELS];
      end
      if (register_write && write_global && (write_index == REG_SOFT_RESET)) begin
        soft_reset_reg <= write_merged[2:0];
      end
      if (core_in_reset) begin
        ctrl_enable <= '0;
      end
    end
  end

  // a set from software wins over a clear for the same channel, because the
  // clear belongs to the swap that used the earlier arming
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      arm_dec_reg <= '0;
      arm_int_reg <= '0;
    end else if (core_in_reset) begin
      arm_dec_reg <= '0;
      arm_int_reg <= '0;
    end else begin
      if (register_write && write_global && (write_index == REG_ARM)) begin
        arm_dec_reg <= (arm_dec_reg & ~arm_clear_dec) | (write_data[7:0] & {8{write_strobe[0]}});
        arm_int_reg <= (arm_int_reg & ~arm_clear_int) | (write_data[15:8] & {8{write_strobe[1]}});
      end else begin
        arm_dec_reg <= arm_dec_reg & ~arm_clear_dec;
        arm_int_reg <= arm_int_reg & ~arm_clear_int;
      end
    end
  end

  // channel configuration
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic channel_write;

    assign channel_write = register_write & write_per_channel & (write_channel == 3'(c));

    // STEP write pulse, two core cycles long
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
      if (!axi_rst_n) begin
        step_written[c] <= 1'b0;
      end else begin
        step_written[c] <= channel_write && (write_field == CH_STEP);
      end
    end

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
      if (!axi_rst_n) begin
        down_fcw_reg[c] <= '0;
        up_fcw_reg[c] <= '0;
        step_reg[c] <= STEP_RESET;
        dcode_reg[c] <= '0;
        ucode_reg[c] <= '0;
      end else if (channel_write) begin
        case (write_field)
          CH_DOWN_FCW: down_fcw_reg[c] <= write_merged;
          CH_UP_FCW: up_fcw_reg[c] <= write_merged;
          CH_STEP: step_reg[c] <= write_merged[STEP_WIDTH-1:0];
          CH_RATIO: begin
            dcode_reg[c] <= write_merged[2:0];
            ucode_reg[c] <= write_merged[10:8];
          end
          default: ;
        endcase
      end
    end

    assign down_fcw[32*c +: 32] = down_fcw_reg[c];
    assign up_fcw[32*c +: 32] = up_fcw_reg[c];
    assign step[STEP_WIDTH*c +: STEP_WIDTH] = step_reg[c];
    assign dcode[3*c +: 3] = dcode_reg[c];
    assign ucode[3*c +: 3] = ucode_reg[c];
  end

  assign chan_enable = ctrl_enable;
  assign track = ctrl_track;
  assign step_write = step_written;
  assign clock_force = ctrl_clock_force;
  assign soft_reset = soft_reset_reg;
  assign arm_dec = arm_dec_reg;
  assign arm_int = arm_int_reg;

  // core-domain status is read directly and is timed as one core cycle into
  // the read data register, which keeps this mux shallow
  assign read_memory = is_memory(read_addr[15:10]);
  assign read_channel = read_addr[7:5];
  assign read_group_channel = read_addr[4:2];

  always_comb begin
    register_read_data = '0;
    register_read_error = 1'b0;
    if ((read_addr[15:8] == 8'h00) && (read_addr[7:5] == GROUP_TRIM)) begin
      register_read_data = trim_status[32*read_group_channel +: 32];
    end else if ((read_addr[15:8] == 8'h00) && (read_addr[7:5] == GROUP_STEP_EFF)) begin
      register_read_data = {8'd0, step_eff[STEP_WIDTH*read_group_channel +: STEP_WIDTH]};
    end else if (read_addr[15:8] == 8'h00) begin
      case (read_addr[7:2])
        REG_ID: register_read_data = ID_VALUE;
        REG_CTRL: register_read_data = {8'd0, ctrl_track, 7'd0, ctrl_clock_force, ctrl_enable};
        REG_ARM: register_read_data = {16'd0, arm_int_reg, arm_dec_reg};
        REG_BANK: register_read_data = {16'd0, int_bank, dec_bank};
        REG_SOFT_RESET: register_read_data = {29'd0, soft_reset_reg};
        REG_DOMAIN: register_read_data = {28'd0, gate_en, tx_in_reset, rx_in_reset, core_in_reset};
        REG_STICKY: register_read_data = {16'd0, underflow, overflow};
        REG_N_IN: register_read_data = n_in;
        REG_N_OUT: register_read_data = n_out;
        REG_RX_OFFERED: register_read_data = rx_offered;
        REG_RX_ACCEPTED: register_read_data = rx_accepted;
        REG_RX_RESUME: register_read_data = rx_resume;
        default: register_read_error = 1'b1;
      endcase
    end else if (read_addr[15:8] == 8'h01) begin
      case (read_addr[4:2])
        CH_DOWN_FCW: register_read_data = down_fcw_reg[read_channel];
        CH_UP_FCW: register_read_data = up_fcw_reg[read_channel];
        CH_STEP: register_read_data = {8'd0, step_reg[read_channel]};
        CH_RATIO: register_read_data = {21'd0, ucode_reg[read_channel], 5'd0, dcode_reg[read_channel]};
        CH_STATUS: register_read_data = {16'd0, resync_count[8*read_channel +: 8], fill[4*read_channel +: 4], 2'd0, state[2*read_channel +: 2]};
        CH_SYNC: register_read_data = sync[32*read_channel +: 32];
        CH_START: register_read_data = {16'd0, start_n[16*read_channel +: 16]};
        CH_SWAP: register_read_data = {swap_t[16*read_channel +: 16], swap_j[16*read_channel +: 16]};
        default: register_read_data = '0;
      endcase
    end else begin
      register_read_error = 1'b1;
    end
  end

  assign read_sticky = (read_addr[15:8] == 8'h00) & (read_addr[7:2] == REG_STICKY);

  // time-outs count from the cycle in which the request is held
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_timer <= '0;
      read_timer <= '0;
      read_after_sticky <= 1'b0;
    end else begin
      write_timer <= write_held ? write_timer + 1'b1 : '0;
      read_timer <= read_held ? read_timer + 1'b1 : '0;
      read_after_sticky <= (write_start & write_sticky & read_held & read_sticky & (read_state == READ_IDLE))
                           | (read_after_sticky & (write_state == WRITE_STICKY));
    end
  end

  assign write_timeout = (write_timer == TIMER_WIDTH'(TIMEOUT_CYCLES - 1));
  assign read_timeout = (read_timer == TIMER_WIDTH'(TIMEOUT_CYCLES - 1));
  assign ticks_elapsed = (gclk_ticks - ticks_start) >= 2'd2;

  // unit arbitration: each engine holds at most one unit, and a write wins a unit claimed in the same cycle
  assign unit_done = {up_host_done, down_host_done, int_host_done, dec_host_done};
  assign unit_err = {up_host_err, down_host_err, int_host_err, dec_host_err};
  assign unit_rdata[UNIT_DEC] = dec_host_rdata;
  assign unit_rdata[UNIT_INT] = int_host_rdata;
  assign unit_rdata[UNIT_DOWN] = down_host_rdata;
  assign unit_rdata[UNIT_UP] = up_host_rdata;

  assign write_unit = unit_of(write_addr[15:10]);
  assign read_unit = unit_of(read_addr[15:10]);
  assign write_holds = ((write_state == WRITE_WAIT) || (write_state == WRITE_REQ)) ? write_unit : '0;
  assign read_holds = ((read_state == READ_WAIT) || (read_state == READ_REQ)) ? read_unit : '0;

  assign write_claim = ~core_in_reset & ~write_timeout
                       & ((write_start & write_memory) | (write_state == WRITE_CLAIM));
  assign read_claim = ~core_in_reset & ~read_timeout & ((read_start & read_memory) | (read_state == READ_CLAIM));
  assign write_grant = write_claim & ~|(write_unit & read_holds);
  assign read_grant = read_claim & ~|(read_unit & write_holds) & ~(write_claim & |(read_unit & write_unit));

  assign write_done = |(write_unit & unit_done);
  assign write_err = |(write_unit & unit_err);
  assign read_done = |(read_unit & unit_done);
  assign read_err = |(read_unit & unit_err);

  always_comb begin
    read_rdata = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (read_unit[u]) begin
        read_rdata = unit_rdata[u];
      end
    end
  end

  // a new request only once the unit has dropped done
  assign write_raise = (write_state == WRITE_WAIT) & ~core_in_reset & ~write_timeout & ~write_done;
  assign read_raise = (read_state == READ_WAIT) & ~core_in_reset & ~read_timeout & ~read_done;
  assign write_drop = (write_state == WRITE_REQ) & (write_done | core_in_reset | write_timeout);
  assign read_drop = (read_state == READ_REQ) & (read_done | core_in_reset | read_timeout);

  // A timed-out request is dropped at an axi edge that can also be the first edge of a resumed core
  // clock, which still sees the request. The expiring flag is set in the cycle before the time-out edge,
  // and a unit starts no request under it.
  assign unit_expiring = ({UNITS{(write_state == WRITE_REQ) & write_timeout}} & write_unit)
                         | ({UNITS{(read_state == READ_REQ) & read_timeout}} & read_unit);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      unit_request <= '0;
    end else begin
      unit_request <= (unit_request & ~({UNITS{write_drop}} & write_unit) & ~({UNITS{read_drop}} & read_unit))
                      | ({UNITS{write_raise}} & write_unit) | ({UNITS{read_raise}} & read_unit);
    end
  end

  // The payload has no reset: the request qualifies it, so an AXI reset can drop a request but never change
  // the payload under it. A unit's address, select and write enable are loaded when it is granted, before
  // its request rises. Write data and strobes are taken as they were accepted, because they are held
  // until the write's response.
  always_ff @(posedge axi_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (write_grant && write_unit[u]) begin
        unit_we[u] <= 1'b1;
        unit_addr[u] <= write_addr[9:2];
        unit_sel[u] <= write_addr[10];
      end else if (read_grant && read_unit[u]) begin
        unit_we[u] <= 1'b0;
        unit_addr[u] <= read_addr[9:2];
        unit_sel[u] <= read_addr[10];
      end
    end
  end

  assign host_wdata = write_data;
  assign host_wmask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign dec_host_req = unit_request[UNIT_DEC];
  assign dec_host_expiring = unit_expiring[UNIT_DEC];
  assign dec_host_we = unit_we[UNIT_DEC];
  assign dec_host_addr = unit_addr[UNIT_DEC];
  assign dec_host_sel = unit_sel[UNIT_DEC];
  assign int_host_req = unit_request[UNIT_INT];
  assign int_host_expiring = unit_expiring[UNIT_INT];
  assign int_host_we = unit_we[UNIT_INT];
  assign int_host_addr = unit_addr[UNIT_INT];
  assign int_host_sel = unit_sel[UNIT_INT];
  assign down_host_req = unit_request[UNIT_DOWN];
  assign down_host_expiring = unit_expiring[UNIT_DOWN];
  assign down_host_we = unit_we[UNIT_DOWN];
  assign down_host_addr = unit_addr[UNIT_DOWN];
  assign up_host_req = unit_request[UNIT_UP];
  assign up_host_expiring = unit_expiring[UNIT_UP];
  assign up_host_we = unit_we[UNIT_UP];
  assign up_host_addr = unit_addr[UNIT_UP];

  assign access_pending = (write_state != WRITE_IDLE) | (read_state != READ_IDLE);

  // the clear is withheld in the cycle before a time-out, for the same reason as a unit request
  assign sticky_expiring = (write_state == WRITE_STICKY) & write_timeout;
  assign sticky_clear = sticky_hold & ~{2*CHANNELS{sticky_expiring}};

  // write engine
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_state <= WRITE_IDLE;
      sticky_hold <= '0;
      ticks_start <= '0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      if (b_handshake) begin
        s_axi_bvalid <= 1'b0;
      end

      case (write_state)
        WRITE_IDLE: begin
          if (write_start) begin
            if (write_memory && !core_in_reset) begin
              if (write_grant) begin
                write_state <= WRITE_WAIT;
              end else begin
                write_state <= WRITE_CLAIM;
              end
            end else if (write_sticky) begin
              write_state <= WRITE_STICKY;
              sticky_hold <= write_data[15:0] & {{8{write_strobe[1]}}, {8{write_strobe[0]}}};
              ticks_start <= gclk_ticks;
            end else begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= (write_error || write_memory) ? RESP_SLVERR : RESP_OKAY;
            end
          end
        end

        WRITE_CLAIM: begin
          if (core_in_reset || write_timeout) begin
            write_state <= WRITE_IDLE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
          end else if (write_grant) begin
            write_state <= WRITE_WAIT;
          end
        end

        WRITE_WAIT: begin
          if (core_in_reset || write_timeout) begin
            write_state <= WRITE_IDLE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
          end else if (!write_done) begin
            write_state <= WRITE_REQ;
          end
        end

        WRITE_REQ: begin
          if (write_drop) begin
            write_state <= WRITE_IDLE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= (write_done && !write_err && !core_in_reset) ? RESP_OKAY : RESP_SLVERR;
          end
        end

        // two gated edges since the clear was set include one that saw it, and
        // gate_en alone would not show a stopped core clock
        WRITE_STICKY: begin
          if (ticks_elapsed || core_in_reset || write_timeout) begin
            write_state <= WRITE_IDLE;
            sticky_hold <= '0;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= (ticks_elapsed || core_in_reset) ? RESP_OKAY : RESP_SLVERR;
          end
        end

        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // read engine
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_state <= READ_IDLE;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      if (r_handshake) begin
        s_axi_rvalid <= 1'b0;
      end

      case (read_state)
        READ_IDLE: begin
          if (read_start) begin
            if (read_memory && !core_in_reset) begin
              if (read_grant) begin
                read_state <= READ_WAIT;
              end else begin
                read_state <= READ_CLAIM;
              end
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= (register_read_error || read_memory) ? RESP_SLVERR : RESP_OKAY;
              s_axi_rdata <= (register_read_error || read_memory) ? 32'd0 : register_read_data;
            end
          end
        end

        READ_CLAIM: begin
          if (core_in_reset || read_timeout) begin
            read_state <= READ_IDLE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_SLVERR;
            s_axi_rdata <= '0;
          end else if (read_grant) begin
            read_state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (core_in_reset || read_timeout) begin
            read_state <= READ_IDLE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_SLVERR;
            s_axi_rdata <= '0;
          end else if (!read_done) begin
            read_state <= READ_REQ;
          end
        end

        default: begin
          if (read_drop) begin
            read_state <= READ_IDLE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= (read_done && !read_err && !core_in_reset) ? RESP_OKAY : RESP_SLVERR;
            s_axi_rdata <= (read_done && !read_err && !core_in_reset) ? read_rdata : 32'd0;
          end
        end
      endcase
    end
  end

endmodule
