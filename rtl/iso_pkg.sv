// Shared widths, field layouts and schedule constants of Tocantins-ISO.
package iso_pkg;

  // FIELD WIDTHS
  localparam int PT_BITS = 14;
  localparam int ANGLE_BITS = 10;
  localparam int TYPE_BITS = 2;
  localparam int RADIUS_BITS = 13;
  localparam int SUM_BITS = 16;
  localparam int RATIO_BITS = 8;

  localparam int TRACK_BITS = PT_BITS + 2 * ANGLE_BITS;          // {pt, eta, phi}
  localparam int OBJECT_BITS = 2 + TYPE_BITS + TRACK_BITS;       // {kind, type, pt, eta, phi}
  localparam int COMMAND_BITS = 31;                              // {valid, op, all, tile, addr, data}

  // TILE CAPACITY
  localparam int MAX_TRACKS = 12;
  localparam int MAX_CANDIDATES = 4;
  localparam int MAX_LIST = 3 * MAX_TRACKS;

  // OBJECT KINDS
  localparam logic [1:0] KIND_NULL = 2'd0;
  localparam logic [1:0] KIND_TRACK = 2'd1;
  localparam logic [1:0] KIND_CANDIDATE = 2'd2;
  localparam logic [1:0] KIND_PACKET = 2'd3;

  // LANE EVENT CODES
  localparam logic [1:0] EVENT_NONE = 2'd0;
  localparam logic [1:0] EVENT_START = 2'd1;
  localparam logic [1:0] EVENT_CLOSE = 2'd2;
  localparam logic [1:0] EVENT_ABORT = 2'd3;

  // OUTPUT WORD KINDS
  localparam logic [1:0] WORD_HEADER = 2'd0;
  localparam logic [1:0] WORD_RESULT = 2'd1;
  localparam logic [1:0] WORD_REPLY = 2'd2;

  // SCHEDULE
  localparam int TILE_WINDOW_DEPTH = 12;                             // stages of the window chain: 12, 16 or 20
  localparam int TILES = 16;
  localparam int LOOKAHEAD = 8;
  localparam int RESET_HOLD = 18;
  localparam int MIN_FRAME_SPACING = 150;
  localparam int MAX_LINK_SKEW = 8;
  localparam int SLOTS_PER_FRAME = 128;

  // Cycles from the last input word to the output header, for window depth D.
  function automatic int latency(input int depth);
    return 60 + 4 * depth;
  endfunction

endpackage
