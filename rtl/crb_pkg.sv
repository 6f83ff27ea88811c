package crb_pkg;

  localparam int GROUPS = 5;
  localparam int SLOTS = 3;
  localparam int SLOT_COUNT = GROUPS * SLOTS;
  localparam int SLOT_WORDS = 144;
  localparam int EVENT_WORDS = 192;
  localparam int QUEUE_DEPTH = 16;

  // front-end bounds and lane timeouts, in clk cycles
  localparam int FE_EVENT_GAP = 4;
  localparam int FIRST_WORD_TIMEOUT = 256;
  localparam int EVENT_TIMEOUT = 32;
  localparam int DRAIN_CYCLES = 2048;

endpackage
