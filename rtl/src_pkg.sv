package src_pkg;

  // filter lanes
  localparam int LANES = 2;
  localparam int MIN_RATIO = 32;
  localparam int TAPS = 64;

  // channels and slots
  localparam int CHANNELS = 8;
  localparam int SLOT_CYCLES = 8;

  // sample widths
  localparam int ADC_WIDTH = 14;
  localparam int SAMPLE_WIDTH = 16;
  localparam int DAC_WIDTH = 16;
  localparam int COEF_WIDTH = 16;
  localparam int PHASE_WIDTH = 32;
  localparam int STEP_WIDTH = 24;
  localparam int MU_WIDTH = 22;

  // trigger sample, modulo 4096
  localparam int TRIGGER_WIDTH = 12;

  // fifo
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_POINTER_WIDTH = 5;

  // core reset copies: control, input side, output side
  localparam int CORE_RESET_REGIONS = 3;
  localparam int RESET_CONTROL = 0;
  localparam int RESET_INPUT = 1;
  localparam int RESET_OUTPUT = 2;

  // root gate hold-off in core cycles
  localparam int GATE_HOLDOFF = 32;

  // scan chains declared at the top
  localparam int SCAN_CHAINS = 20;

endpackage
