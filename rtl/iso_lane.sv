// Northbound lane register of one tile, with the tile reset and event decode.
module iso_lane
  import iso_pkg::*;
(
  input  logic                     clk,

  // LANE FROM THE SOUTH
  input  logic                     up_in_rst,
  input  logic [1:0]               up_in_event,
  input  logic [OBJECT_BITS-1:0]   up_in_obj0,
  input  logic [OBJECT_BITS-1:0]   up_in_obj1,
  input  logic [COMMAND_BITS-1:0]  up_in_cmd,

  // LANE TO THE NORTH
  output logic                     up_out_rst,
  output logic [1:0]               up_out_event,
  output logic [OBJECT_BITS-1:0]   up_out_obj0,
  output logic [OBJECT_BITS-1:0]   up_out_obj1,
  output logic [COMMAND_BITS-1:0]  up_out_cmd,

  // TILE SIDE
  output logic                     rst,
  output logic                     start,
  output logic                     close,
  output logic                     cancel,
  output logic [OBJECT_BITS-1:0]   lane_obj0,
  output logic [OBJECT_BITS-1:0]   lane_obj1,
  output logic [COMMAND_BITS-1:0]  lane_cmd
);

  logic                    rst_q;
  logic [1:0]              event_q;
  logic [OBJECT_BITS-1:0]  obj0_q;
  logic [OBJECT_BITS-1:0]  obj1_q;
  logic [COMMAND_BITS-1:0] cmd_q;

  // LANE REGISTER
  // The lane carries its own reset, so these flops have none.
  always_ff @(posedge clk) begin
    rst_q <= up_in_rst;
    event_q <= up_in_event;
    obj0_q <= up_in_obj0;
    obj1_q <= up_in_obj1;
    cmd_q <= up_in_cmd;
  end

  assign up_out_rst = rst_q;
  assign up_out_event = event_q;
  assign up_out_obj0 = obj0_q;
  assign up_out_obj1 = obj1_q;
  assign up_out_cmd = cmd_q;

  // TILE SIDE
  assign rst = rst_q;
  assign start = !rst_q && event_q == EVENT_START;
  assign close = !rst_q && event_q == EVENT_CLOSE;
  assign cancel = !rst_q && event_q == EVENT_ABORT;
  assign lane_obj0 = obj0_q;
  assign lane_obj1 = obj1_q;
  assign lane_cmd = cmd_q;

endmodule
