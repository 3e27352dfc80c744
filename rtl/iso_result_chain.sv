// Southbound result chain with insertion of the tile's results and replies.
module iso_result_chain
  import iso_pkg::*;
#(
  parameter int WINDOW_DEPTH = iso_pkg::TILE_WINDOW_DEPTH
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   close,
  input  logic [3:0]                             tile_id,

  // CHAIN
  input  logic [63:0]                            dn_in_data,
  input  logic                                   dn_in_valid,
  output logic [63:0]                            dn_out_data,
  output logic                                   dn_out_valid,

  // RESULTS AND REPLIES
  input  logic [MAX_CANDIDATES-1:0][63:0]        result_word,
  input  logic                                   reply_push,
  input  logic [63:0]                            reply_word,
  output logic                                   reply_dropped
);

  localparam int RESULT_TAU = 56 + 4 * WINDOW_DEPTH;   // tile 0's first result in dn_out
  localparam int FRAME_TAU = 55 + 4 * WINDOW_DEPTH;    // header slot in tile 0's dn_out
  localparam int FRAME_WORDS = 1 + TILES * MAX_CANDIDATES;

  // INPUT FLOP
  logic [63:0] chain_data;
  logic        chain_valid;

  always_ff @(posedge clk) begin
    if (rst)
      chain_valid <= 1'b0;
    else
      chain_valid <= dn_in_valid;
    chain_data <= dn_in_data;
  end

  // EVENT TIMES
  // Closes are at least 142 cycles apart and a frame slot passes by tau 199 at most,
  // so the last two closes cover every frame in flight.
  logic [7:0] recent_tau;
  logic [7:0] earlier_tau;
  logic [7:0] result_base;
  logic [7:0] frame_base;

  function automatic logic [7:0] advance(input logic [7:0] count);
    return (count == '1) ? count : count + 8'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_tau <= '1;
      earlier_tau <= '1;
    end else if (close) begin
      recent_tau <= 8'd1;
      earlier_tau <= advance(recent_tau);
    end else begin
      recent_tau <= advance(recent_tau);
      earlier_tau <= advance(earlier_tau);
    end
  end

  // Bases are two cycles ahead of the dn_out slot, one for the decision flop and one for the output flop.
  always_ff @(posedge clk) begin
    result_base <= 8'(RESULT_TAU - 2) + {4'd0, tile_id};
    frame_base <= 8'(FRAME_TAU - 2) - {3'd0, tile_id, 1'b0} - {4'd0, tile_id};
  end

  // SLOT DECISIONS
  logic [7:0] recent_result;
  logic [7:0] earlier_result;
  logic [7:0] recent_frame;
  logic [7:0] earlier_frame;
  logic       insert_result;
  logic [1:0] result_index;
  logic       frame_busy;

  assign recent_result = recent_tau - result_base;
  assign earlier_result = earlier_tau - result_base;
  assign recent_frame = recent_tau - frame_base;
  assign earlier_frame = earlier_tau - frame_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_result <= 1'b0;
      frame_busy <= 1'b0;
    end else begin
      insert_result <= (recent_result < 8'(MAX_CANDIDATES)) || (earlier_result < 8'(MAX_CANDIDATES));
      frame_busy <= (recent_frame < 8'(FRAME_WORDS)) || (earlier_frame < 8'(FRAME_WORDS));
    end
    result_index <= (recent_result < 8'(MAX_CANDIDATES)) ? recent_result[1:0] : earlier_result[1:0];
  end

  // REPLY BUFFER
  // Only the address and the data vary, the other fields are fixed for a tile's reply.
  localparam int REPLY_BITS = 8 + 16;

  logic [1:0]                  reply_count;
  logic [1:0][REPLY_BITS-1:0]  reply_entry;
  logic                        insert_reply;
  logic                        reply_accept;
  logic [REPLY_BITS-1:0]       reply_fields;
  logic [63:0]                 reply_out;

  assign insert_reply = (reply_count != 2'd0) && !chain_valid && !frame_busy;
  assign reply_accept = reply_push && (reply_count != 2'd2);
  assign reply_fields = {reply_word[47:40], reply_word[15:0]};
  assign reply_out = {WORD_REPLY, tile_id, 10'd0, reply_entry[0][REPLY_BITS-1:16], 24'd0, reply_entry[0][15:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_count <= 2'd0;
      reply_dropped <= 1'b0;
    end else begin
      reply_count <= reply_count + 2'(reply_accept) - 2'(insert_reply);
      reply_dropped <= reply_push && (reply_count == 2'd2);
    end
  end

  logic reply_clk;

  iso_clock_gate reply_gate (
    .clk(clk),
    .enable(insert_reply || reply_accept),
    .scan_en(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (insert_reply)
      reply_entry[0] <= reply_entry[1];
    if (reply_accept && (reply_count - 2'(insert_reply) == 2'd0))
      reply_entry[0] <= reply_fields;
    if (reply_accept && (reply_count - 2'(insert_reply) == 2'd1))
      reply_entry[1] <= reply_fields;
  end

  // OUTPUT FLOP
  // The word loads only with a valid word. The south tile and the formatter read it only behind dn_out_valid.
  logic out_load;
  logic out_clk;

  assign out_load = insert_result || insert_reply || chain_valid;

  iso_clock_gate out_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      dn_out_valid <= 1'b0;
    else
      dn_out_valid <= out_load;
  end

  always_ff @(posedge out_clk) begin
    if (insert_result)
      dn_out_data <= result_word[result_index];
    else if (insert_reply)
      dn_out_data <= reply_out;
    else
      dn_out_data <= chain_data;
  end

  // Checks start once the tile has been in reset for 16 cycles in a row, so
  // that neither a random start state nor the random reset bits that the
  // lane carries in its first cycles are taken for a fault.
  // verilator lint_off PROCASSINIT
  logic [4:0] reset_run = '0;
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst)
      reset_run <= '0;
    else if (reset_run != 5'd16)
      reset_run <= reset_run + 5'd1;
    if (reset_run == 5'd16)
      checks_armed <= 1'b1;
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      if (insert_result)
        assert (!chain_valid);
      if (reply_push)
        assert ((reply_word[63:48] == {WORD_REPLY, tile_id, 10'd0}) && (reply_word[39:16] == '0));
    end
  end

endmodule
