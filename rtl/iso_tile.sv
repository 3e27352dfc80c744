// One isolation tile: capture, sort, exchange, merge, window chain and result insertion.
module iso_tile
  import iso_pkg::*;
#(
  parameter int WINDOW_DEPTH = iso_pkg::TILE_WINDOW_DEPTH
) (
  // WEST EDGE
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [3:0]               tile_id,

  // SOUTH EDGE
  input  logic                     up_in_rst,
  input  logic [1:0]               up_in_event,
  input  logic [OBJECT_BITS-1:0]   up_in_obj0,
  input  logic [OBJECT_BITS-1:0]   up_in_obj1,
  input  logic [COMMAND_BITS-1:0]  up_in_cmd,
  output logic [63:0]              dn_out_data,
  output logic                     dn_out_valid,
  input  logic [TRACK_BITS-1:0]    nbr_s_in_track,
  input  logic                     nbr_s_in_valid,
  output logic [TRACK_BITS-1:0]    nbr_s_out_track,
  output logic                     nbr_s_out_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               scan_up_in,                 // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]               scan_dn_out,

  // NORTH EDGE
  output logic                     up_out_rst,
  output logic [1:0]               up_out_event,
  output logic [OBJECT_BITS-1:0]   up_out_obj0,
  output logic [OBJECT_BITS-1:0]   up_out_obj1,
  output logic [COMMAND_BITS-1:0]  up_out_cmd,
  input  logic [63:0]              dn_in_data,
  input  logic                     dn_in_valid,
  output logic [TRACK_BITS-1:0]    nbr_n_out_track,
  output logic                     nbr_n_out_valid,
  input  logic [TRACK_BITS-1:0]    nbr_n_in_track,
  input  logic                     nbr_n_in_valid,
  output logic [7:0]               scan_up_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               scan_dn_in                  // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int CAND_BITS = TYPE_BITS + TRACK_BITS;

  // SCAN
  assign scan_up_out = '0;
  assign scan_dn_out = '0;

  // LANE
  logic                     rst;
  logic                     start;
  logic                     close;
  logic                     cancel;
  logic [OBJECT_BITS-1:0]   lane_obj0;
  logic [OBJECT_BITS-1:0]   lane_obj1;
  logic [COMMAND_BITS-1:0]  lane_cmd;

  iso_lane u_lane (
    .clk          (clk),
    .up_in_rst    (up_in_rst),
    .up_in_event  (up_in_event),
    .up_in_obj0   (up_in_obj0),
    .up_in_obj1   (up_in_obj1),
    .up_in_cmd    (up_in_cmd),
    .up_out_rst   (up_out_rst),
    .up_out_event (up_out_event),
    .up_out_obj0  (up_out_obj0),
    .up_out_obj1  (up_out_obj1),
    .up_out_cmd   (up_out_cmd),
    .rst          (rst),
    .start        (start),
    .close        (close),
    .cancel       (cancel),
    .lane_obj0    (lane_obj0),
    .lane_obj1    (lane_obj1),
    .lane_cmd     (lane_cmd)
  );

  // CONFIGURATION
  logic [ANGLE_BITS-1:0]                   eta_lo;
  logic [ANGLE_BITS-1:0]                   eta_hi;
  logic [RADIUS_BITS-1:0]                  inner_r2;
  logic [RADIUS_BITS-1:0]                  outer_r2;
  logic [MAX_CANDIDATES-1:0][RATIO_BITS-1:0] ratio;
  logic [1:0]                              track_dropped;
  logic [1:0]                              cand_dropped;
  logic [2:0]                              truncated_count;
  logic                                    reply_push;
  logic [63:0]                             reply_word;
  logic                                    reply_dropped;

  iso_config u_config (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tile_id         (tile_id),
    .start           (start),
    .close           (close),
    .lane_cmd        (lane_cmd),
    .track_dropped   (track_dropped),
    .cand_dropped    (cand_dropped),
    .truncated_count (truncated_count),
    .reply_dropped   (reply_dropped),
    .eta_lo          (eta_lo),
    .eta_hi          (eta_hi),
    .inner_r2        (inner_r2),
    .outer_r2        (outer_r2),
    .ratio           (ratio),
    .reply_push      (reply_push),
    .reply_word      (reply_word)
  );

  // CAPTURE
  logic [MAX_TRACKS-1:0]                    staging_track_valid;
  logic [MAX_TRACKS-1:0][TRACK_BITS-1:0]    staging_track;
  logic [MAX_CANDIDATES-1:0]                staging_cand_valid;
  logic [MAX_CANDIDATES-1:0][CAND_BITS-1:0] staging_cand;
  logic                                     dropped;

  iso_capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (start),
    .close         (close),
    .cancel        (cancel),
    .lane_obj0     (lane_obj0),
    .lane_obj1     (lane_obj1),
    .eta_lo        (eta_lo),
    .eta_hi        (eta_hi),
    .track_valid   (staging_track_valid),
    .track         (staging_track),
    .cand_valid    (staging_cand_valid),
    .cand          (staging_cand),
    .track_dropped (track_dropped),
    .cand_dropped  (cand_dropped),
    .dropped       (dropped)
  );

  // SORTERS
  logic [MAX_TRACKS-1:0]                    own_valid;
  logic [MAX_TRACKS-1:0][TRACK_BITS-1:0]    own_track;
  logic [MAX_CANDIDATES-1:0]                cand_valid;
  logic [MAX_CANDIDATES-1:0][CAND_BITS-1:0] cand;

  iso_sort16 u_sort16 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .close         (close),
    .staging_valid (staging_track_valid),
    .staging_track (staging_track),
    .sorted_valid  (own_valid),
    .sorted_track  (own_track)
  );

  iso_sort4 u_sort4 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .close         (close),
    .staging_valid (staging_cand_valid),
    .staging_cand  (staging_cand),
    .sorted_valid  (cand_valid),
    .sorted_cand   (cand)
  );

  // NEIGHBOUR EXCHANGE
  logic [MAX_TRACKS-1:0]                 south_valid;
  logic [MAX_TRACKS-1:0][TRACK_BITS-1:0] south_track;
  logic [MAX_TRACKS-1:0]                 north_valid;
  logic [MAX_TRACKS-1:0][TRACK_BITS-1:0] north_track;
  logic                                  north_arrival_valid;
  logic [TRACK_BITS-1:0]                 north_arrival_track;
  logic                                  merge_start;

  iso_exchange u_exchange (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .close               (close),
    .own_valid           (own_valid),
    .own_track           (own_track),
    .nbr_n_out_track     (nbr_n_out_track),
    .nbr_n_out_valid     (nbr_n_out_valid),
    .nbr_s_out_track     (nbr_s_out_track),
    .nbr_s_out_valid     (nbr_s_out_valid),
    .nbr_s_in_track      (nbr_s_in_track),
    .nbr_s_in_valid      (nbr_s_in_valid),
    .nbr_n_in_track      (nbr_n_in_track),
    .nbr_n_in_valid      (nbr_n_in_valid),
    .south_valid         (south_valid),
    .south_track         (south_track),
    .north_valid         (north_valid),
    .north_track         (north_track),
    .north_arrival_valid (north_arrival_valid),
    .north_arrival_track (north_arrival_track),
    .merge_start         (merge_start)
  );

  // MERGE
  logic                  stream_valid;
  logic                  stream_replay;
  logic [6:0]            stream_position;
  logic [5:0]            stream_index;
  logic [TRACK_BITS-1:0] stream_track;

  iso_merge #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_merge (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .merge_start         (merge_start),
    .own_valid           (own_valid),
    .own_track           (own_track),
    .south_valid         (south_valid),
    .south_track         (south_track),
    .north_valid         (north_valid),
    .north_track         (north_track),
    .north_arrival_valid (north_arrival_valid),
    .north_arrival_track (north_arrival_track),
    .stream_valid        (stream_valid),
    .stream_replay       (stream_replay),
    .stream_position     (stream_position),
    .stream_index        (stream_index),
    .stream_track        (stream_track)
  );

  // WINDOW CHAIN
  logic [MAX_CANDIDATES-1:0][ANGLE_BITS-1:0] cand_phi;
  logic [MAX_CANDIDATES-1:0][ANGLE_BITS-1:0] cand_eta;
  logic                                      exit_valid;
  logic [1:0]                                exit_slot;
  logic [SUM_BITS-1:0]                       exit_sum;
  logic [MAX_CANDIDATES-1:0]                 truncated;

  always_comb begin
    for (int c = 0; c < MAX_CANDIDATES; c++) begin
      cand_phi[c] = cand[c][ANGLE_BITS-1:0];
      cand_eta[c] = cand[c][2*ANGLE_BITS-1:ANGLE_BITS];
    end
  end

  iso_window_chain #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window_chain (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .close           (close),
    .candidate_valid (cand_valid),
    .candidate_phi   (cand_phi),
    .candidate_eta   (cand_eta),
    .inner_r2        (inner_r2),
    .outer_r2        (outer_r2),
    .stream_valid    (stream_valid),
    .stream_replay   (stream_replay),
    .stream_position (stream_position),
    .stream_index    (stream_index),
    .stream_track    (stream_track),
    .exit_valid      (exit_valid),
    .exit_slot       (exit_slot),
    .exit_sum        (exit_sum),
    .truncated       (truncated)
  );

  // DECISION
  logic [MAX_CANDIDATES-1:0][63:0] result_word;

  iso_decide #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_decide (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .close           (close),
    .tile_id         (tile_id),
    .candidate_valid (cand_valid),
    .candidate       (cand),
    .ratio           (ratio),
    .exit_valid      (exit_valid),
    .exit_slot       (exit_slot),
    .exit_sum        (exit_sum),
    .truncated       (truncated),
    .dropped         (dropped),
    .result_word     (result_word),
    .truncated_count (truncated_count)
  );

  // RESULT CHAIN
  iso_result_chain #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_result_chain (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .close         (close),
    .tile_id       (tile_id),
    .dn_in_data    (dn_in_data),
    .dn_in_valid   (dn_in_valid),
    .dn_out_data   (dn_out_data),
    .dn_out_valid  (dn_out_valid),
    .result_word   (result_word),
    .reply_push    (reply_push),
    .reply_word    (reply_word),
    .reply_dropped (reply_dropped)
  );

endmodule
