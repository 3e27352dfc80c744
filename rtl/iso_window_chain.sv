// Window chain: look-ahead delay, entry injector and the window stages.
module iso_window_chain
  import iso_pkg::*;
#(
  parameter int WINDOW_DEPTH = iso_pkg::TILE_WINDOW_DEPTH
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic                                       close,

  // CANDIDATES AND RADII
  input  logic [MAX_CANDIDATES-1:0]                  candidate_valid,
  input  logic [MAX_CANDIDATES-1:0][ANGLE_BITS-1:0]  candidate_phi,
  input  logic [MAX_CANDIDATES-1:0][ANGLE_BITS-1:0]  candidate_eta,
  input  logic [RADIUS_BITS-1:0]                     inner_r2,
  input  logic [RADIUS_BITS-1:0]                     outer_r2,

  // MERGED STREAM
  input  logic                                       stream_valid,
  input  logic                                       stream_replay,
  input  logic [6:0]                                 stream_position,
  input  logic [5:0]                                 stream_index,
  input  logic [TRACK_BITS-1:0]                      stream_track,

  // EXIT
  output logic                                       exit_valid,
  output logic [1:0]                                 exit_slot,
  output logic [SUM_BITS-1:0]                        exit_sum,
  output logic [MAX_CANDIDATES-1:0]                  truncated
);

  localparam int SPAN = 2 * WINDOW_DEPTH;
  localparam int STREAM_TAU = 9;                                        // position 0 at the merge output
  localparam logic [7:0] FIRST_UPCOMING = 8'(2 - STREAM_TAU - LOOKAHEAD); // stage 0 position due at tau 1

  // LOOK-AHEAD DELAY
  // Each delay register's word loads only when a valid word enters it.
  logic [LOOKAHEAD-1:0]                  delay_valid;
  logic [LOOKAHEAD-1:0][6:0]             delay_position;
  logic [LOOKAHEAD-1:0][TRACK_BITS-1:0]  delay_track;
  logic [LOOKAHEAD-1:0]                  delay_load;
  logic [LOOKAHEAD-1:0][6:0]             delay_next_position;
  logic [LOOKAHEAD-1:0][TRACK_BITS-1:0]  delay_next_track;

  assign delay_load = {delay_valid[LOOKAHEAD-2:0], stream_valid};
  assign delay_next_position = {delay_position[LOOKAHEAD-2:0], stream_position};
  assign delay_next_track = {delay_track[LOOKAHEAD-2:0], stream_track};

  always_ff @(posedge clk) begin
    delay_valid <= delay_load;
  end

  for (genvar k = 0; k < LOOKAHEAD; k++) begin : g_delay
    logic                  delay_clk;
    logic [6:0]            position;
    logic [TRACK_BITS-1:0] track;

    iso_clock_gate gate (
      .clk(clk),
      .enable(delay_load[k]),
      .scan_en(scan_en),
      .gated_clk(delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      position <= delay_next_position[k];
      track <= delay_next_track[k];
    end

    assign delay_position[k] = position;
    assign delay_track[k] = track;
  end

  // WINDOW START AND WIDTH
  logic [MAX_CANDIDATES-1:0] reaches_window;
  logic [MAX_CANDIDATES-1:0] near;

  always_comb begin
    for (int c = 0; c < MAX_CANDIDATES; c++) begin
      logic [ANGLE_BITS-1:0] lower_bound;
      logic [ANGLE_BITS-1:0] gap;
      lower_bound = candidate_phi[c] - ANGLE_BITS'(63);
      gap = stream_track[ANGLE_BITS-1:0] - candidate_phi[c];
      reaches_window[c] = {~stream_track[ANGLE_BITS-1], stream_track[ANGLE_BITS-2:0]}
                       >= {~lower_bound[ANGLE_BITS-1], lower_bound[ANGLE_BITS-2:0]};
      near[c] = (gap[ANGLE_BITS-1:6] == '0) || ((gap[ANGLE_BITS-1:6] == '1) && (gap[5:0] != '0));
    end
  end

  // INJECTOR
  // Slot c injects only at stage 0 positions equal to c modulo 4, and WINDOW_DEPTH is a
  // multiple of 4, so two slots never ask for the same cycle.
  logic [7:0]                          upcoming;   // stage 0 position of the next cycle
  logic [MAX_CANDIDATES-1:0]           started;
  logic [MAX_CANDIDATES-1:0][5:0]      window_start;
  logic [MAX_CANDIDATES-1:0][6:0]      window_limit;
  logic [MAX_CANDIDATES-1:0][1:0]      pending;
  logic [MAX_CANDIDATES-1:0][7:0]      next_position;
  logic [MAX_CANDIDATES-1:0][5:0]      window_count;
  logic [MAX_CANDIDATES-1:0]           request;
  logic [MAX_CANDIDATES-1:0][7:0]      first_position;
  logic                                inject_valid;
  logic [1:0]                          inject_slot;

  always_comb begin
    for (int c = 0; c < MAX_CANDIDATES; c++) begin
      request[c] = (pending[c] != 2'd0) && (upcoming == next_position[c]);
      first_position[c] = {1'b0, stream_position} - {6'd0, 2'(stream_position[1:0] - 2'(c))};
    end
  end

  always_ff @(posedge clk) begin
    if (close)
      upcoming <= FIRST_UPCOMING;
    else
      upcoming <= upcoming + 8'd1;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < MAX_CANDIDATES; c++) begin
      if (rst || close) begin
        started[c] <= 1'b0;
        pending[c] <= 2'd0;
        window_count[c] <= 6'd0;
      end else begin
        if (stream_valid && candidate_valid[c]) begin
          if (!started[c] && (stream_replay || reaches_window[c])) begin
            started[c] <= 1'b1;
            window_start[c] <= stream_position[5:0];
            window_limit[c] <= stream_position + 7'(SPAN);
            pending[c] <= (stream_position[1:0] == 2'(c)) ? 2'd2 : 2'd3;
            next_position[c] <= first_position[c];
          end else if (started[c] && stream_replay && (stream_index == 6'd0) && (stream_position < 7'(SPAN))) begin
            // A start in the first copy stops before the replay repeats it.
            window_limit[c] <= {1'b0, window_start[c]} + stream_position;
          end
          if (!stream_replay && near[c])
            window_count[c] <= window_count[c] + 6'd1;
        end
        if (request[c]) begin
          pending[c] <= pending[c] - 2'd1;
          next_position[c] <= next_position[c] + 8'(WINDOW_DEPTH);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      inject_valid <= 1'b0;
    else
      inject_valid <= request != '0;
    inject_slot[0] <= request[1] || request[3];
    inject_slot[1] <= request[2] || request[3];
  end

  always_comb begin
    for (int c = 0; c < MAX_CANDIDATES; c++)
      truncated[c] = window_count[c] > 6'(SPAN);
  end

  // STAGES
  // The last stage's stream register serves only its own second half, which reads the pT.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW_DEPTH:0]                  word_valid;
  logic [WINDOW_DEPTH:0][6:0]             word_position;
  logic [WINDOW_DEPTH:0][TRACK_BITS-1:0]  word_track;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WINDOW_DEPTH:0]                  entry_valid;
  logic [WINDOW_DEPTH:0][1:0]             entry_slot;
  logic [WINDOW_DEPTH:0][SUM_BITS-1:0]    entry_sum;
  logic [WINDOW_DEPTH-1:0]                held_valid;

  assign word_valid[0] = delay_valid[LOOKAHEAD-1];
  assign word_position[0] = delay_position[LOOKAHEAD-1];
  assign word_track[0] = delay_track[LOOKAHEAD-1];
  assign entry_valid[0] = inject_valid;
  assign entry_slot[0] = inject_slot;
  assign entry_sum[0] = '0;

  for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_stage
    iso_window_stage u_stage (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .stream_in_valid     (word_valid[j]),
      .stream_in_position  (word_position[j]),
      .stream_in_track     (word_track[j]),
      .stream_out_valid    (word_valid[j+1]),
      .stream_out_position (word_position[j+1]),
      .stream_out_track    (word_track[j+1]),
      .entry_in_valid      (entry_valid[j]),
      .entry_in_slot       (entry_slot[j]),
      .entry_in_sum        (entry_sum[j]),
      .entry_out_valid     (entry_valid[j+1]),
      .entry_out_slot      (entry_slot[j+1]),
      .entry_out_sum       (entry_sum[j+1]),
      .held_valid          (held_valid[j]),
      .candidate_phi       (candidate_phi),
      .candidate_eta       (candidate_eta),
      .window_start        (window_start),
      .window_limit        (window_limit),
      .inner_r2            (inner_r2),
      .outer_r2            (outer_r2)
    );
  end

  assign exit_valid = entry_valid[WINDOW_DEPTH];
  assign exit_slot = entry_slot[WINDOW_DEPTH];
  assign exit_sum = entry_sum[WINDOW_DEPTH];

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
      assert ((request & (request - 4'd1)) == '0);
      if (stream_valid) begin
        assert (stream_position < 7'(MAX_LIST + SPAN));
        if (!stream_replay)
          assert ({1'b0, stream_index} == stream_position);
      end
      if (close)
        assert ((entry_valid == '0) && (held_valid == '0) && (pending == '0));
    end
  end

endmodule
