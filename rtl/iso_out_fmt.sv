// Output formatter that merges event headers, the result chain and the top's replies.
module iso_out_fmt
  import iso_pkg::*;
#(
  parameter int WINDOW_DEPTH = iso_pkg::TILE_WINDOW_DEPTH
) (
  input  logic        clk,
  input  logic        rst,

  // RESULT CHAIN
  input  logic [63:0] chain_data,
  input  logic        chain_valid,

  // EVENTS
  input  logic        event_close,
  input  logic [11:0] event_bx0,
  input  logic [11:0] event_bx1,

  // REPLIES
  input  logic        reply_push,
  input  logic [7:0]  reply_addr,
  input  logic [15:0] reply_data,
  output logic        reply_full,

  // OUTPUT
  output logic [63:0] out_data,
  output logic        out_valid
);

  // The close pulse comes two cycles after the last input word, and the header
  // is chosen one cycle before it enters the output register.
  localparam int HEADER_DELAY = latency(WINDOW_DEPTH) - 4;
  localparam int FRAME_RESULTS = TILES * MAX_CANDIDATES;

  // CHAIN INPUT REGISTER
  logic [63:0] chain_q;
  logic        chain_valid_q;

  always_ff @(posedge clk) begin
    chain_q <= chain_data;
    if (rst)
      chain_valid_q <= 1'b0;
    else
      chain_valid_q <= chain_valid;
  end

  // PENDING HEADER
  logic        pending;
  logic [7:0]  header_count;
  logic [11:0] header_bx0;
  logic [11:0] header_bx1;
  logic        header_now;

  // Decoded a cycle early, because the reply buffer's write select hangs on it.
  always_ff @(posedge clk) begin
    if (rst)
      header_now <= 1'b0;
    else
      header_now <= pending && header_count == 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else if (event_close)
      pending <= 1'b1;
    else if (header_now)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (event_close) begin
      header_count <= 8'(HEADER_DELAY);
      header_bx0 <= event_bx0;
      header_bx1 <= event_bx1;
    end else if (header_count != 8'd0) begin
      header_count <= header_count - 8'd1;
    end
  end

  // FRAME
  logic       frame_active;                     // results of the frame are due from the chain
  logic [5:0] frame_position;                   // next result, as {tile, slot}

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      frame_position <= 6'd0;
    end else if (header_now) begin
      frame_active <= 1'b1;
      frame_position <= 6'd0;
    end else if (frame_active) begin
      frame_active <= frame_position != 6'(FRAME_RESULTS - 1);
      frame_position <= frame_position + 6'd1;
    end
  end

  // REPLY BUFFER
  logic [1:0]  reply_count;
  logic [23:0] reply_entry [2];                 // {addr, data}, oldest first
  logic        reply_now;
  logic        reply_slot;

  assign reply_full = reply_count == 2'd2;
  assign reply_now = reply_count != 2'd0 && !header_now && !chain_valid_q && !frame_active;
  assign reply_slot = reply_count == 2'd2 || (reply_count == 2'd1 && !reply_now);

  always_ff @(posedge clk) begin
    if (rst)
      reply_count <= 2'd0;
    else
      reply_count <= reply_count + 2'(reply_push) - 2'(reply_now);
  end

  always_ff @(posedge clk) begin
    if (reply_now)
      reply_entry[0] <= reply_entry[1];
    if (reply_push)
      reply_entry[reply_slot] <= {reply_addr, reply_data};
  end

  // OUTPUT REGISTER
  logic [63:0] header_word;
  logic [63:0] reply_word;

  assign header_word = {WORD_HEADER, 38'd0, header_bx1, header_bx0};
  assign reply_word = {WORD_REPLY, 4'd0, 1'b1, 9'd0, reply_entry[0][23:16], 8'd0, 16'd0, reply_entry[0][15:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= header_now || chain_valid_q || reply_now;
      if (header_now)
        out_data <= header_word;
      else if (chain_valid_q)
        out_data <= chain_q;
      else if (reply_now)
        out_data <= reply_word;
      else
        out_data <= '0;
    end
  end

  // Checks start after the first reset, so that a random start state is not
  // taken for a fault.
  // verilator lint_off PROCASSINIT
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk)
    if (rst)
      checks_armed <= 1'b1;

  // OUTPUT FRAME CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      if (header_now)
        assert (!chain_valid_q);
      if (frame_active)
        assert (chain_valid_q && chain_q[63:62] == WORD_RESULT && chain_q[61:56] == frame_position);
      if (reply_now)
        assert (!frame_active && !header_now && !chain_valid_q);
      if (event_close)
        assert (!pending);
      if (reply_push)
        assert (!reply_full);
    end
  end

endmodule
