// Track list exchange with the north and south neighbour tiles.
module iso_exchange
  import iso_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  close,

  // OWN SORTED LIST, READY AT TAU 5
  input  logic [MAX_TRACKS-1:0]                 own_valid,
  input  logic [MAX_TRACKS-1:0][TRACK_BITS-1:0] own_track,

  // NEIGHBOUR PINS
  output logic [TRACK_BITS-1:0]                 nbr_n_out_track,
  output logic                                  nbr_n_out_valid,
  output logic [TRACK_BITS-1:0]                 nbr_s_out_track,
  output logic                                  nbr_s_out_valid,
  input  logic [TRACK_BITS-1:0]                 nbr_s_in_track,
  input  logic                                  nbr_s_in_valid,
  input  logic [TRACK_BITS-1:0]                 nbr_n_in_track,
  input  logic                                  nbr_n_in_valid,

  // NEIGHBOUR LISTS TO THE MERGE
  output logic [MAX_TRACKS-1:0]                 south_valid,
  output logic [MAX_TRACKS-1:0][TRACK_BITS-1:0] south_track,
  output logic [MAX_TRACKS-1:0]                 north_valid,
  output logic [MAX_TRACKS-1:0][TRACK_BITS-1:0] north_track,
  output logic                                  north_arrival_valid,
  output logic [TRACK_BITS-1:0]                 north_arrival_track,
  output logic                                  merge_start
);

  // Own track j leaves at tau 6+j. The south tile runs one cycle ahead, so
  // its track j is in the input register at tau 6+j as well, and the north
  // tile's track j, one cycle behind, at tau 8+j.
  localparam int SEND_FIRST = 5;
  localparam int SOUTH_FIRST = 6;
  localparam int NORTH_FIRST = 8;
  localparam int PHASES = NORTH_FIRST + MAX_TRACKS;

  // SCHEDULE
  // phase[t] is set during tau t.
  logic [PHASES-1:1] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[PHASES-2:1], close};
    end
  end

  assign merge_start = phase[NORTH_FIRST-1];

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

  // Events close at least 142 cycles apart, and the sorted list is a prefix.
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(close && |phase));
      if (phase[SEND_FIRST]) begin
        assert ((own_valid & (own_valid + 1'b1)) == '0);
      end
    end
  end

  // OWN LIST OUT
  // One register set drives both neighbours. It holds zero outside the
  // list, because no select is set there.
  logic [MAX_TRACKS-1:0] send_select;
  logic                  send_valid;
  logic [TRACK_BITS-1:0] send_track;

  always_comb begin
    send_track = '0;
    for (int index = 0; index < MAX_TRACKS; index++) begin
      send_select[index] = phase[SEND_FIRST + index] && own_valid[index];
      send_track = send_track | ({TRACK_BITS{send_select[index]}} & own_track[index]);
    end
    send_valid = |send_select;
  end

  logic                  out_valid;
  logic [TRACK_BITS-1:0] out_track;

  always_ff @(posedge clk) begin
    out_valid <= send_valid;
    out_track <= send_track;
  end

  assign nbr_n_out_valid = out_valid;
  assign nbr_n_out_track = out_track;
  assign nbr_s_out_valid = out_valid;
  assign nbr_s_out_track = out_track;

  // INPUT REGISTERS
  logic                  south_in_valid;
  logic [TRACK_BITS-1:0] south_in_track;
  logic                  north_in_valid;
  logic [TRACK_BITS-1:0] north_in_track;

  always_ff @(posedge clk) begin
    south_in_valid <= nbr_s_in_valid;
    south_in_track <= nbr_s_in_track;
    north_in_valid <= nbr_n_in_valid;
    north_in_track <= nbr_n_in_track;
  end

  assign north_arrival_valid = north_in_valid;
  assign north_arrival_track = north_in_track;

  // NEIGHBOUR BUFFERS
  // Entry j is written once an event, in the cycle after its track arrives.
  for (genvar index = 0; index < MAX_TRACKS; index++) begin : buffer
    logic                  south_clk;
    logic                  north_clk;
    logic                  south_entry_valid;
    logic [TRACK_BITS-1:0] south_entry_track;
    logic                  north_entry_valid;
    logic [TRACK_BITS-1:0] north_entry_track;

    iso_clock_gate south_gate (
      .clk(clk),
      .enable(phase[SOUTH_FIRST + index]),
      .scan_en(scan_en),
      .gated_clk(south_clk)
    );

    always_ff @(posedge south_clk) begin
      south_entry_valid <= south_in_valid;
      south_entry_track <= south_in_track;
    end

    iso_clock_gate north_gate (
      .clk(clk),
      .enable(phase[NORTH_FIRST + index]),
      .scan_en(scan_en),
      .gated_clk(north_clk)
    );

    always_ff @(posedge north_clk) begin
      north_entry_valid <= north_in_valid;
      north_entry_track <= north_in_track;
    end

    assign south_valid[index] = south_entry_valid;
    assign south_track[index] = south_entry_track;
    assign north_valid[index] = north_entry_valid;
    assign north_track[index] = north_entry_track;
  end

endmodule
