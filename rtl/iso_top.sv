// Tocantins-ISO block with the link receivers, decoder and formatter below a column of sixteen tiles.
module iso_top
  import iso_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] link0_data,
  input  logic        link0_valid,
  input  logic        link0_soe,
  input  logic [63:0] link1_data,
  input  logic        link1_valid,
  input  logic        link1_soe,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET
  logic rst;
  logic rst_link;

  iso_reset_hold u_reset_hold (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst      (rst),
    .rst_link (rst_link)
  );

  // LINK RECEIVERS
  logic                        cancel;
  logic [1:0][3:0]             delay;
  logic [1:0]                  frame_start;
  logic [1:0]                  frame_end;
  logic [1:0]                  frame_error;
  logic [1:0][11:0]            bx;
  logic [1:0][OBJECT_BITS-1:0] object;
  logic [1:0]                  command_valid;
  logic [1:0]                  command_read;
  logic [1:0][1:0]             command_target;
  logic [1:0][3:0]             command_tile;
  logic [1:0][7:0]             command_addr;
  logic [1:0][15:0]            command_data;
  logic [1:0]                  bad_packet;

  iso_link_rx u_link_rx0 (
    .clk            (clk),
    .rst            (rst),
    .rst_link       (rst_link),
    .link_data      (link0_data),
    .link_valid     (link0_valid),
    .link_soe       (link0_soe),
    .cancel         (cancel),
    .delay          (delay[0]),
    .frame_start    (frame_start[0]),
    .frame_end      (frame_end[0]),
    .frame_error    (frame_error[0]),
    .bx             (bx[0]),
    .object         (object[0]),
    .command_valid  (command_valid[0]),
    .command_read   (command_read[0]),
    .command_target (command_target[0]),
    .command_tile   (command_tile[0]),
    .command_addr   (command_addr[0]),
    .command_data   (command_data[0]),
    .bad_packet     (bad_packet[0])
  );

  iso_link_rx u_link_rx1 (
    .clk            (clk),
    .rst            (rst),
    .rst_link       (rst_link),
    .link_data      (link1_data),
    .link_valid     (link1_valid),
    .link_soe       (link1_soe),
    .cancel         (cancel),
    .delay          (delay[1]),
    .frame_start    (frame_start[1]),
    .frame_end      (frame_end[1]),
    .frame_error    (frame_error[1]),
    .bx             (bx[1]),
    .object         (object[1]),
    .command_valid  (command_valid[1]),
    .command_read   (command_read[1]),
    .command_target (command_target[1]),
    .command_tile   (command_tile[1]),
    .command_addr   (command_addr[1]),
    .command_data   (command_data[1]),
    .bad_packet     (bad_packet[1])
  );

  // EVENT CONTROL
  logic [1:0]             lane_event;
  logic [OBJECT_BITS-1:0] lane_obj0;
  logic [OBJECT_BITS-1:0] lane_obj1;
  logic                   event_close;
  logic [11:0]            event_bx0;
  logic [11:0]            event_bx1;
  logic                   event_cancelled;

  iso_event_ctrl u_event_ctrl (
    .clk             (clk),
    .rst_link        (rst_link),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .frame_error     (frame_error),
    .bx_link0        (bx[0]),
    .bx_link1        (bx[1]),
    .object_link0    (object[0]),
    .object_link1    (object[1]),
    .cancel          (cancel),
    .delay_link0     (delay[0]),
    .delay_link1     (delay[1]),
    .lane_event      (lane_event),
    .lane_obj0       (lane_obj0),
    .lane_obj1       (lane_obj1),
    .event_close     (event_close),
    .event_bx0       (event_bx0),
    .event_bx1       (event_bx1),
    .event_cancelled (event_cancelled)
  );

  // PACKET DECODER
  logic [COMMAND_BITS-1:0] lane_cmd;
  logic                    scratch_write;
  logic [15:0]             scratch_data;
  logic [7:0]              read_addr;
  logic [15:0]             read_data;
  logic                    read_dropped;
  logic                    reply_full;
  logic                    reply_push;
  logic [7:0]              reply_addr;
  logic [15:0]             reply_data;

  iso_packet_decoder u_packet_decoder (
    .clk            (clk),
    .rst_link       (rst_link),
    .command_valid  (command_valid),
    .command_read   (command_read),
    .command_target (command_target),
    .command_tile   (command_tile),
    .command_addr   (command_addr),
    .command_data   (command_data),
    .lane_cmd       (lane_cmd),
    .scratch_write  (scratch_write),
    .scratch_data   (scratch_data),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .read_dropped   (read_dropped),
    .reply_full     (reply_full),
    .reply_push     (reply_push),
    .reply_addr     (reply_addr),
    .reply_data     (reply_data)
  );

  // STATUS
  iso_status u_status (
    .clk           (clk),
    .rst_link      (rst_link),
    .bad_frame     (frame_error),
    .cancelled     (event_cancelled),
    .event_closed  (event_close),
    .bad_packet    (bad_packet),
    .read_dropped  (read_dropped),
    .scratch_write (scratch_write),
    .scratch_data  (scratch_data),
    .read_addr     (read_addr),
    .read_data     (read_data)
  );

  // TILE COLUMN
  // Index k of the lane and northbound neighbour arrays enters tile k from the
  // south, index k of the chain and southbound arrays leaves tile k to the south.
  // Tile 15's north outputs and tile 0's south neighbour outputs end open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    column_rst [TILES+1];
  logic [1:0]              column_event [TILES+1];
  logic [OBJECT_BITS-1:0]  column_obj0 [TILES+1];
  logic [OBJECT_BITS-1:0]  column_obj1 [TILES+1];
  logic [COMMAND_BITS-1:0] column_cmd [TILES+1];
  logic [TRACK_BITS-1:0]   north_track [TILES+1];
  logic                    north_valid [TILES+1];
  logic [TRACK_BITS-1:0]   south_track [TILES+1];
  logic                    south_valid [TILES+1];
  logic [7:0]              scan_up [TILES+1];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]             chain_data [TILES+1];
  logic                    chain_valid [TILES+1];
  logic [7:0]              scan_down [TILES+1];

  assign column_rst[0] = rst;
  assign column_event[0] = lane_event;
  assign column_obj0[0] = lane_obj0;
  assign column_obj1[0] = lane_obj1;
  assign column_cmd[0] = lane_cmd;
  assign north_track[0] = '0;
  assign north_valid[0] = 1'b0;
  assign south_track[TILES] = '0;
  assign south_valid[TILES] = 1'b0;
  assign chain_data[TILES] = '0;
  assign chain_valid[TILES] = 1'b0;
  assign scan_up[0] = scan_in;

  // Tile 15 turns each chain inside itself, selected by its tile_id. A
  // path that left tile 15 and came back into it would share its clock
  // tree, which no timing model of the tile can carry, so its scan_dn_in
  // is tied low and its scan_up_out left open.
  assign scan_down[TILES] = '0;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    iso_tile u_tile (
      .clk             (clk),
      .scan_en         (scan_en),
      .tile_id         (4'(k)),
      .up_in_rst       (column_rst[k]),
      .up_in_event     (column_event[k]),
      .up_in_obj0      (column_obj0[k]),
      .up_in_obj1      (column_obj1[k]),
      .up_in_cmd       (column_cmd[k]),
      .dn_out_data     (chain_data[k]),
      .dn_out_valid    (chain_valid[k]),
      .nbr_s_in_track  (north_track[k]),
      .nbr_s_in_valid  (north_valid[k]),
      .nbr_s_out_track (south_track[k]),
      .nbr_s_out_valid (south_valid[k]),
      .scan_up_in      (scan_up[k]),
      .scan_dn_out     (scan_down[k]),
      .up_out_rst      (column_rst[k+1]),
      .up_out_event    (column_event[k+1]),
      .up_out_obj0     (column_obj0[k+1]),
      .up_out_obj1     (column_obj1[k+1]),
      .up_out_cmd      (column_cmd[k+1]),
      .dn_in_data      (chain_data[k+1]),
      .dn_in_valid     (chain_valid[k+1]),
      .nbr_n_out_track (north_track[k+1]),
      .nbr_n_out_valid (north_valid[k+1]),
      .nbr_n_in_track  (south_track[k+1]),
      .nbr_n_in_valid  (south_valid[k+1]),
      .scan_up_out     (scan_up[k+1]),
      .scan_dn_in      (scan_down[k+1])
    );
  end

  // The top's own scan segment is inserted after synthesis.
  assign scan_out = scan_down[0];

  // OUTPUT FORMATTER
  iso_out_fmt #(
    .WINDOW_DEPTH (TILE_WINDOW_DEPTH)
  ) u_out_fmt (
    .clk         (clk),
    .rst         (rst),
    .chain_data  (chain_data[0]),
    .chain_valid (chain_valid[0]),
    .event_close (event_close),
    .event_bx0   (event_bx0),
    .event_bx1   (event_bx1),
    .reply_push  (reply_push),
    .reply_addr  (reply_addr),
    .reply_data  (reply_data),
    .reply_full  (reply_full),
    .out_data    (out_data),
    .out_valid   (out_valid)
  );

endmodule
