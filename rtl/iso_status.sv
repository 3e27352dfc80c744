// Top registers with the scratch word and the link, event and packet counters.
module iso_status (
  input  logic        clk,
  input  logic        rst_link,

  // COUNTED EVENTS
  input  logic [1:0]  bad_frame,                // per link
  input  logic        cancelled,
  input  logic        event_closed,
  input  logic [1:0]  bad_packet,               // per link
  input  logic        read_dropped,

  // ACCESS
  input  logic        scratch_write,
  input  logic [15:0] scratch_data,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data
);

  localparam logic [7:0] ADDR_SCRATCH = 8'h00;
  localparam logic [7:0] ADDR_LINK0_BAD_FRAMES = 8'h10;
  localparam logic [7:0] ADDR_LINK1_BAD_FRAMES = 8'h11;
  localparam logic [7:0] ADDR_CANCELLED = 8'h12;
  localparam logic [7:0] ADDR_BAD_PACKETS = 8'h13;
  localparam logic [7:0] ADDR_READ_DROPS = 8'h14;
  localparam logic [7:0] ADDR_EVENTS = 8'h15;

  // COUNT REGISTERS
  // The pulses are registered first to keep the counters' adders off the
  // link receivers' paths.
  logic [1:0] bad_frame_q;
  logic       cancelled_q;
  logic       event_closed_q;
  logic [1:0] bad_packet_q;
  logic       read_dropped_q;

  always_ff @(posedge clk) begin
    if (rst_link) begin
      bad_frame_q <= 2'b00;
      cancelled_q <= 1'b0;
      event_closed_q <= 1'b0;
      bad_packet_q <= 2'b00;
      read_dropped_q <= 1'b0;
    end else begin
      bad_frame_q <= bad_frame;
      cancelled_q <= cancelled;
      event_closed_q <= event_closed;
      bad_packet_q <= bad_packet;
      read_dropped_q <= read_dropped;
    end
  end

  // COUNTERS
  logic [15:0] link0_bad_frames;
  logic [15:0] link1_bad_frames;
  logic [15:0] cancelled_count;
  logic [15:0] bad_packets;
  logic [15:0] read_drops;
  logic [15:0] events;
  logic [16:0] bad_packets_sum;

  assign bad_packets_sum = {1'b0, bad_packets} + 17'(bad_packet_q[0]) + 17'(bad_packet_q[1]);

  always_ff @(posedge clk) begin
    if (rst_link) begin
      link0_bad_frames <= 16'd0;
      link1_bad_frames <= 16'd0;
      cancelled_count <= 16'd0;
      bad_packets <= 16'd0;
      read_drops <= 16'd0;
      events <= 16'd0;
    end else begin
      if (bad_frame_q[0] && link0_bad_frames != 16'hFFFF)
        link0_bad_frames <= link0_bad_frames + 16'd1;
      if (bad_frame_q[1] && link1_bad_frames != 16'hFFFF)
        link1_bad_frames <= link1_bad_frames + 16'd1;
      if (cancelled_q && cancelled_count != 16'hFFFF)
        cancelled_count <= cancelled_count + 16'd1;
      bad_packets <= bad_packets_sum[16] ? 16'hFFFF : bad_packets_sum[15:0];
      if (read_dropped_q && read_drops != 16'hFFFF)
        read_drops <= read_drops + 16'd1;
      if (event_closed_q && events != 16'hFFFF)
        events <= events + 16'd1;
    end
  end

  // SCRATCH
  logic [15:0] scratch;

  always_ff @(posedge clk) begin
    if (rst_link)
      scratch <= 16'd0;
    else if (scratch_write)
      scratch <= scratch_data;
  end

  // READ
  always_comb begin
    case (read_addr)
      ADDR_SCRATCH: read_data = scratch;
      ADDR_LINK0_BAD_FRAMES: read_data = link0_bad_frames;
      ADDR_LINK1_BAD_FRAMES: read_data = link1_bad_frames;
      ADDR_CANCELLED: read_data = cancelled_count;
      ADDR_BAD_PACKETS: read_data = bad_packets;
      ADDR_READ_DROPS: read_data = read_drops;
      ADDR_EVENTS: read_data = events;
      default: read_data = 16'd0;
    endcase
  end

endmodule
