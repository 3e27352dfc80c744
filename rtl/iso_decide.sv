// Decision stage: cone sum per candidate, isolation test and result words.
module iso_decide
  import iso_pkg::*;
#(
  parameter int WINDOW_DEPTH = iso_pkg::TILE_WINDOW_DEPTH
) (
  input  logic                                                  clk,
  input  logic                                                  rst,
  input  logic                                                  scan_en,
  input  logic                                                  close,
  input  logic [3:0]                                            tile_id,

  // CANDIDATES AND RATIOS
  input  logic [MAX_CANDIDATES-1:0]                             candidate_valid,
  input  logic [MAX_CANDIDATES-1:0][TYPE_BITS+TRACK_BITS-1:0]   candidate,
  input  logic [MAX_CANDIDATES-1:0][RATIO_BITS-1:0]             ratio,

  // CHAIN EXIT
  input  logic                                                  exit_valid,
  input  logic [1:0]                                            exit_slot,
  input  logic [SUM_BITS-1:0]                                   exit_sum,
  input  logic [MAX_CANDIDATES-1:0]                             truncated,
  input  logic                                                  dropped,

  // RESULTS
  output logic [MAX_CANDIDATES-1:0][63:0]                       result_word,
  output logic [2:0]                                            truncated_count
);

  localparam int DECISION_TAU = 53 + 4 * WINDOW_DEPTH;
  localparam int PRODUCT_BITS = PT_BITS + RATIO_BITS;
  localparam int FIELD_BITS = TYPE_BITS + TRACK_BITS;

  // EVENT TIME
  logic [7:0] tau;
  logic       load_enable;

  always_ff @(posedge clk) begin
    if (rst)
      tau <= '1;
    else if (close)
      tau <= 8'd1;
    else if (tau != '1)
      tau <= tau + 8'd1;
  end

  // The gated bank loads in three cycles, so that the ratio and then the product are
  // settled for the last load. Candidates and ratios are fixed from tau 5 on.
  always_ff @(posedge clk) begin
    if (rst)
      load_enable <= 1'b0;
    else
      load_enable <= (tau >= 8'(DECISION_TAU - 3)) && (tau <= 8'(DECISION_TAU - 1));
  end

  // CONE SUMS
  logic [MAX_CANDIDATES-1:0][SUM_BITS-1:0] sum;
  logic [SUM_BITS:0]                       raw_sum;

  assign raw_sum = {1'b0, sum[exit_slot]} + {1'b0, exit_sum};

  always_ff @(posedge clk) begin
    if (rst || close)
      sum <= '0;
    else if (exit_valid)
      sum[exit_slot] <= raw_sum[SUM_BITS] ? '1 : raw_sum[SUM_BITS-1:0];
  end

  // DECISION BANK
  logic                                         gated_clk;
  logic [MAX_CANDIDATES-1:0][RATIO_BITS-1:0]    selected_ratio;
  logic [MAX_CANDIDATES-1:0][PRODUCT_BITS-1:0]  product;
  logic [MAX_CANDIDATES-1:0]                    held_present;
  logic [MAX_CANDIDATES-1:0]                    held_isolated;
  logic [MAX_CANDIDATES-1:0]                    held_truncated;
  logic [MAX_CANDIDATES-1:0][FIELD_BITS-1:0]    held_candidate;
  logic [MAX_CANDIDATES-1:0][SUM_BITS-1:0]      held_sum;
  logic                                         held_dropped;

  iso_clock_gate u_gate (
    .clk       (clk),
    .enable    (load_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < MAX_CANDIDATES; c++) begin
      selected_ratio[c] <= ratio[candidate[c][FIELD_BITS-1:TRACK_BITS]];
      product[c] <= candidate[c][TRACK_BITS-1:2*ANGLE_BITS] * selected_ratio[c];
      held_present[c] <= candidate_valid[c];
      held_isolated[c] <= candidate_valid[c] && ({sum[c], 8'd0} <= {{(SUM_BITS+8-PRODUCT_BITS){1'b0}}, product[c]});
      held_truncated[c] <= truncated[c];
      held_candidate[c] <= candidate_valid[c] ? candidate[c] : '0;
      held_sum[c] <= sum[c];
    end
    held_dropped <= dropped;
  end

  // A slot without a candidate gets no entry, so its sum and flag are already zero. The drop flag
  // stands in every slot. Every field comes from the bank, because at a window depth of 20 the last
  // words of tiles 13 to 15 leave after the next event's close.
  always_comb begin
    for (int c = 0; c < MAX_CANDIDATES; c++)
      result_word[c] = {WORD_RESULT, tile_id, 2'(c), held_present[c], held_isolated[c], held_truncated[c],
                        held_candidate[c], held_dropped, held_sum[c]};
  end

  // TRUNCATION COUNT
  always_ff @(posedge clk) begin
    if (rst || (tau != 8'(DECISION_TAU)))
      truncated_count <= 3'd0;
    else
      truncated_count <= 3'(truncated[0]) + 3'(truncated[1]) + 3'(truncated[2]) + 3'(truncated[3]);
  end

endmodule
