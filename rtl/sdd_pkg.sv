// Shared sizes of the detector
package sdd_pkg;

  // Reliability window, legal range 6 to 12
  localparam int WINDOW = 6;

  // Engine arithmetic
  localparam int SYM_W = 7;
  localparam int BM_W = 6;
  localparam int PM_W = 8;
  localparam int REL_W = 3;
  localparam int LLR_W = 4;

  // Block framing
  localparam int ENGINES = 8;
  localparam int BLOCK_SYMBOLS = 144;
  localparam int LEAD_SYMBOLS = 4;
  localparam int POSITIONS = 128;

  // Top sizes
  localparam int LANES = 4;
  localparam int BANKS = 16;
  localparam int SLOTS = 4;
  localparam int FIFO_DEPTH = 8;

  // Frame joining, in core cycles at the sequencer
  localparam int JOIN_WINDOW = 56;

  // Longest valid gap inside a frame, in lane cycles
  localparam int GAP_LIMIT = 48;

endpackage
