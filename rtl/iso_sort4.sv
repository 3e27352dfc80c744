// Four-input bitonic sorter for the tile's own candidates.
module iso_sort4
  import iso_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic                                                 scan_en,
  input  logic                                                 close,

  // STAGING, READ AT THE EDGE THAT ENDS TAU 0
  input  logic [MAX_CANDIDATES-1:0]                            staging_valid,
  input  logic [MAX_CANDIDATES-1:0][TRACK_BITS+TYPE_BITS-1:0] staging_cand,

  // SORTED CANDIDATES FROM TAU 5, HELD TO THE NEXT EVENT
  output logic [MAX_CANDIDATES-1:0]                            sorted_valid,
  output logic [MAX_CANDIDATES-1:0][TRACK_BITS+TYPE_BITS-1:0] sorted_cand
);

  localparam int CAND_BITS = TRACK_BITS + TYPE_BITS;
  localparam int ENTRY_BITS = 1 + CAND_BITS;        // {valid, type, pt, eta, phi}
  localparam int DELAY = 4;

  // Order of objects: phi, eta, pT, then type, with the signs flipped so
  // that an unsigned compare orders signed fields.
  function automatic logic [CAND_BITS-1:0] sort_key(input logic [CAND_BITS-1:0] candidate);
    return {candidate[ANGLE_BITS-1] ^ 1'b1, candidate[ANGLE_BITS-2:0],
            candidate[2*ANGLE_BITS-1] ^ 1'b1, candidate[2*ANGLE_BITS-2:ANGLE_BITS],
            candidate[TRACK_BITS-1:2*ANGLE_BITS],
            candidate[CAND_BITS-1:TRACK_BITS]};
  endfunction

  // Empty entries go last. The valid bits decide before the keys.
  function automatic logic greater(input logic [ENTRY_BITS-1:0] entry,
                                   input logic [ENTRY_BITS-1:0] other);
    return other[CAND_BITS] &&
           (!entry[CAND_BITS] || sort_key(entry[CAND_BITS-1:0]) > sort_key(other[CAND_BITS-1:0]));
  endfunction

  // LOAD STROBES
  // The first stage loads at the edge that ends tau 0, the output at the
  // edge that ends tau 4.
  logic [DELAY-1:0] delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay <= '0;
    end else begin
      delay <= {delay[DELAY-2:0], close};
    end
  end

  // LAYERS 1 AND 2
  logic [ENTRY_BITS-1:0] staged [MAX_CANDIDATES];
  logic [ENTRY_BITS-1:0] pairs [MAX_CANDIDATES];
  logic [ENTRY_BITS-1:0] halves [MAX_CANDIDATES];
  logic [ENTRY_BITS-1:0] stage [MAX_CANDIDATES];
  logic [ENTRY_BITS-1:0] ordered [MAX_CANDIDATES];
  logic                  swap01;
  logic                  swap23;
  logic                  swap02;
  logic                  swap13;
  logic                  swap_low;
  logic                  swap_high;

  for (genvar lane = 0; lane < MAX_CANDIDATES; lane++) begin : staging
    assign staged[lane] = {staging_valid[lane], staging_cand[lane]};
  end

  // Pairs 0-1 ascending and 2-3 descending form a bitonic sequence.
  assign swap01 = greater(staged[0], staged[1]);
  assign swap23 = greater(staged[3], staged[2]);
  assign pairs[0] = swap01 ? staged[1] : staged[0];
  assign pairs[1] = swap01 ? staged[0] : staged[1];
  assign pairs[2] = swap23 ? staged[3] : staged[2];
  assign pairs[3] = swap23 ? staged[2] : staged[3];

  assign swap02 = greater(pairs[0], pairs[2]);
  assign swap13 = greater(pairs[1], pairs[3]);
  assign halves[0] = swap02 ? pairs[2] : pairs[0];
  assign halves[2] = swap02 ? pairs[0] : pairs[2];
  assign halves[1] = swap13 ? pairs[3] : pairs[1];
  assign halves[3] = swap13 ? pairs[1] : pairs[3];

  logic stage_clk;

  iso_clock_gate stage_gate (
    .clk(clk),
    .enable(close),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= halves;
  end

  // LAYER 3
  assign swap_low = greater(stage[0], stage[1]);
  assign swap_high = greater(stage[2], stage[3]);
  assign ordered[0] = swap_low ? stage[1] : stage[0];
  assign ordered[1] = swap_low ? stage[0] : stage[1];
  assign ordered[2] = swap_high ? stage[3] : stage[2];
  assign ordered[3] = swap_high ? stage[2] : stage[3];

  // OUTPUT REGISTER
  logic output_clk;

  iso_clock_gate output_gate (
    .clk(clk),
    .enable(delay[DELAY-1]),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int lane = 0; lane < MAX_CANDIDATES; lane++) begin
      {sorted_valid[lane], sorted_cand[lane]} <= ordered[lane];
    end
  end

endmodule
