// One stage of the window chain, holding one candidate entry in each half.
module iso_window_stage
  import iso_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,

  // STREAM
  input  logic                                       stream_in_valid,
  input  logic [6:0]                                 stream_in_position,
  input  logic [TRACK_BITS-1:0]                      stream_in_track,
  output logic                                       stream_out_valid,
  output logic [6:0]                                 stream_out_position,
  output logic [TRACK_BITS-1:0]                      stream_out_track,

  // ENTRIES
  input  logic                                       entry_in_valid,
  input  logic [1:0]                                 entry_in_slot,
  input  logic [SUM_BITS-1:0]                        entry_in_sum,
  output logic                                       entry_out_valid,
  output logic [1:0]                                 entry_out_slot,
  output logic [SUM_BITS-1:0]                        entry_out_sum,
  output logic                                       held_valid,     // entry in the second half

  // CANDIDATES AND RADII
  input  logic [MAX_CANDIDATES-1:0][ANGLE_BITS-1:0]  candidate_phi,
  input  logic [MAX_CANDIDATES-1:0][ANGLE_BITS-1:0]  candidate_eta,
  input  logic [MAX_CANDIDATES-1:0][5:0]             window_start,
  input  logic [MAX_CANDIDATES-1:0][6:0]             window_limit,
  input  logic [RADIUS_BITS-1:0]                     inner_r2,
  input  logic [RADIUS_BITS-1:0]                     outer_r2
);

  // FIRST HALF
  logic [ANGLE_BITS-1:0] phi_difference;
  logic [ANGLE_BITS:0]   eta_difference;
  logic                  in_window;
  logic                  eta_near;
  logic                  in_range;
  logic [5:0]            phi_distance;
  logic [5:0]            eta_distance;

  always_comb begin
    phi_difference = stream_in_track[ANGLE_BITS-1:0] - candidate_phi[entry_in_slot];
    eta_difference = {stream_in_track[2*ANGLE_BITS-1], stream_in_track[2*ANGLE_BITS-1:ANGLE_BITS]}
                   - {candidate_eta[entry_in_slot][ANGLE_BITS-1], candidate_eta[entry_in_slot]};

    in_window = (phi_difference[ANGLE_BITS-1:6] == '0)
             || ((phi_difference[ANGLE_BITS-1:6] == '1) && (phi_difference[5:0] != '0));
    eta_near = (eta_difference[ANGLE_BITS:6] == '0)
            || ((eta_difference[ANGLE_BITS:6] == '1) && (eta_difference[5:0] != '0));

    // A track outside the window is never added, so |dphi| needs no saturation.
    phi_distance = phi_difference[ANGLE_BITS-1] ? 6'(-phi_difference[5:0]) : phi_difference[5:0];
    if (!eta_near)
      eta_distance = 6'd63;
    else if (eta_difference[ANGLE_BITS])
      eta_distance = 6'(-eta_difference[5:0]);
    else
      eta_distance = eta_difference[5:0];

    // The limit already excludes the replayed repeats of the entry's own window.
    in_range = (stream_in_position >= {1'b0, window_start[entry_in_slot]})
            && (stream_in_position < window_limit[entry_in_slot]);
  end

  // HALF REGISTERS
  // The first half's registers load only with an entry, so held_include needs no entry term.
  logic                 first_clk;
  logic                 held_include;
  logic [1:0]           held_slot;
  logic [SUM_BITS-1:0]  held_sum;
  logic [5:0]           held_phi_distance;
  logic [5:0]           held_eta_distance;

  iso_clock_gate first_gate (
    .clk(clk),
    .enable(entry_in_valid),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else
      held_valid <= entry_in_valid;
  end

  always_ff @(posedge first_clk) begin
    held_include <= stream_in_valid && in_window && in_range;
    held_slot <= entry_in_slot;
    held_sum <= entry_in_sum;
    held_phi_distance <= phi_distance;
    held_eta_distance <= eta_distance;
  end

  // STREAM REGISTER
  // Position and track load only with a valid word, and are read only behind one.
  logic stream_clk;

  iso_clock_gate stream_gate (
    .clk(clk),
    .enable(stream_in_valid),
    .scan_en(scan_en),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge clk) begin
    stream_out_valid <= stream_in_valid;
  end

  always_ff @(posedge stream_clk) begin
    stream_out_position <= stream_in_position;
    stream_out_track <= stream_in_track;
  end

  // SECOND HALF
  // The track that the first half tested is now in this stage's own stream register.
  logic [RADIUS_BITS-1:0] distance_squared;
  logic                   in_cone;
  logic [SUM_BITS:0]      raw_sum;
  logic [SUM_BITS-1:0]    added_sum;

  always_comb begin
    distance_squared = RADIUS_BITS'(held_eta_distance * held_eta_distance)
                     + RADIUS_BITS'(held_phi_distance * held_phi_distance);
    in_cone = held_include && (distance_squared > inner_r2) && (distance_squared <= outer_r2);
    raw_sum = {1'b0, held_sum} + {{(SUM_BITS+1-PT_BITS){1'b0}}, stream_out_track[TRACK_BITS-1:2*ANGLE_BITS]};
    added_sum = raw_sum[SUM_BITS] ? '1 : raw_sum[SUM_BITS-1:0];
  end

  logic second_clk;

  iso_clock_gate second_gate (
    .clk(clk),
    .enable(held_valid),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      entry_out_valid <= 1'b0;
    else
      entry_out_valid <= held_valid;
  end

  always_ff @(posedge second_clk) begin
    entry_out_slot <= held_slot;
    entry_out_sum <= in_cone ? added_sum : held_sum;
  end

endmodule
