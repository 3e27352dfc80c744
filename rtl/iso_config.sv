// Tile configuration registers, status counters and register reads.
module iso_config
  import iso_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [3:0]                 tile_id,

  // LANE
  input  logic                       start,
  input  logic                       close,
  input  logic [COMMAND_BITS-1:0]    lane_cmd,

  // COUNTER EVENTS
  input  logic [1:0]                 track_dropped,
  input  logic [1:0]                 cand_dropped,
  input  logic [2:0]                 truncated_count,
  input  logic                       reply_dropped,

  // ACTIVE COPY TO CAPTURE
  output logic [ANGLE_BITS-1:0]      eta_lo,
  output logic [ANGLE_BITS-1:0]      eta_hi,

  // CHAIN COPY TO THE WINDOW CHAIN AND DECISION
  output logic [RADIUS_BITS-1:0]     inner_r2,
  output logic [RADIUS_BITS-1:0]     outer_r2,
  output logic [3:0][RATIO_BITS-1:0] ratio,

  // REPLY TO THE RESULT CHAIN
  output logic                       reply_push,
  output logic [63:0]                reply_word
);

  localparam logic [7:0] ADDR_ETA_LO = 8'h00;
  localparam logic [7:0] ADDR_ETA_HI = 8'h01;
  localparam logic [7:0] ADDR_INNER_R2 = 8'h02;
  localparam logic [7:0] ADDR_OUTER_R2 = 8'h03;
  localparam logic [7:0] ADDR_TRACK_DROPS = 8'h10;
  localparam logic [7:0] ADDR_CAND_DROPS = 8'h11;
  localparam logic [7:0] ADDR_TRUNCATED = 8'h12;
  localparam logic [7:0] ADDR_READ_DROPS = 8'h13;
  localparam logic [7:0] ADDR_EVENTS = 8'h14;

  localparam logic [RADIUS_BITS-1:0] OUTER_R2_RESET = 13'd2391;
  localparam logic [RATIO_BITS-1:0] RATIO_RESET = 8'd64;

  typedef struct packed {
    logic [ANGLE_BITS-1:0]      eta_lo;
    logic [ANGLE_BITS-1:0]      eta_hi;
    logic [RADIUS_BITS-1:0]     inner_r2;
    logic [RADIUS_BITS-1:0]     outer_r2;
    logic [3:0][RATIO_BITS-1:0] ratio;
  } settings_t;

  // STRIP BOUNDS
  // Lower strip edges B(k) for k = 0 to 16, from the register reset table.
  function automatic logic [ANGLE_BITS-1:0] strip_edge(input logic [4:0] index);
    case (index)
      5'd0: return -10'sd391;
      5'd1: return -10'sd342;
      5'd2: return -10'sd293;
      5'd3: return -10'sd244;
      5'd4: return -10'sd196;
      5'd5: return -10'sd147;
      5'd6: return -10'sd98;
      5'd7: return -10'sd49;
      5'd8: return 10'sd0;
      5'd9: return 10'sd49;
      5'd10: return 10'sd98;
      5'd11: return 10'sd147;
      5'd12: return 10'sd196;
      5'd13: return 10'sd244;
      5'd14: return 10'sd293;
      5'd15: return 10'sd342;
      default: return 10'sd391;
    endcase
  endfunction

  settings_t reset_settings;

  // The top strip keeps its upper edge, so that eta 391 is captured.
  always_comb begin
    reset_settings.eta_lo = strip_edge({1'b0, tile_id});
    if (tile_id == 4'd15) begin
      reset_settings.eta_hi = strip_edge(5'd16);
    end else begin
      reset_settings.eta_hi = strip_edge({1'b0, tile_id} + 5'd1) - 10'd1;
    end
    reset_settings.inner_r2 = '0;
    reset_settings.outer_r2 = OUTER_R2_RESET;
    reset_settings.ratio = {4{RATIO_RESET}};
  end

  // COMMAND DECODE
  logic                   cmd_valid;
  logic                   cmd_read;
  logic                   cmd_all;
  logic [3:0]             cmd_tile;
  logic [7:0]             cmd_addr;
  logic [RADIUS_BITS-1:0] cmd_data;
  logic [2:0]             unused_data;              // no register is wider than 13 bits
  logic                   cmd_hit;
  logic                   write_hit;
  logic                   read_hit;

  assign {cmd_valid, cmd_read, cmd_all, cmd_tile, cmd_addr, unused_data, cmd_data} = lane_cmd;
  assign cmd_hit = !rst && cmd_valid && (cmd_all || cmd_tile == tile_id);
  assign write_hit = cmd_hit && !cmd_read && cmd_addr[7:3] == 5'd0;
  assign read_hit = cmd_hit && cmd_read;

  // SHADOW COPY
  settings_t shadow;
  settings_t shadow_next;
  logic      shadow_clk;

  always_comb begin
    shadow_next = shadow;
    if (write_hit) begin
      case (cmd_addr[2:0])
        3'd0: shadow_next.eta_lo = cmd_data[ANGLE_BITS-1:0];
        3'd1: shadow_next.eta_hi = cmd_data[ANGLE_BITS-1:0];
        3'd2: shadow_next.inner_r2 = cmd_data[RADIUS_BITS-1:0];
        3'd3: shadow_next.outer_r2 = cmd_data[RADIUS_BITS-1:0];
        default: shadow_next.ratio[cmd_addr[1:0]] = cmd_data[RATIO_BITS-1:0];
      endcase
    end
  end

  iso_clock_gate shadow_gate (
    .clk(clk),
    .enable(rst || write_hit),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow <= reset_settings;
    end else begin
      shadow <= shadow_next;
    end
  end

  // ACTIVE COPY
  // A write in the same lane word as the start goes in first.
  settings_t active;
  logic      active_clk;

  iso_clock_gate active_gate (
    .clk(clk),
    .enable(rst || start),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active <= reset_settings;
    end else begin
      active <= shadow_next;
    end
  end

  assign eta_lo = active.eta_lo;
  assign eta_hi = active.eta_hi;

  // CHAIN COPY
  logic chain_clk;

  iso_clock_gate chain_gate (
    .clk(clk),
    .enable(rst || close),
    .scan_en(scan_en),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (rst) begin
      inner_r2 <= reset_settings.inner_r2;
      outer_r2 <= reset_settings.outer_r2;
      ratio <= reset_settings.ratio;
    end else begin
      inner_r2 <= active.inner_r2;
      outer_r2 <= active.outer_r2;
      ratio <= active.ratio;
    end
  end

  // STATUS COUNTERS
  logic [SUM_BITS-1:0] track_drops;
  logic [SUM_BITS-1:0] cand_drops;
  logic [SUM_BITS-1:0] truncated;
  logic [SUM_BITS-1:0] read_drops;
  logic [SUM_BITS-1:0] events;

  function automatic logic [SUM_BITS-1:0] saturating_add(input logic [SUM_BITS-1:0] count,
                                                         input logic [2:0] amount);
    logic [SUM_BITS:0] sum;
    sum = {1'b0, count} + {{(SUM_BITS - 2){1'b0}}, amount};
    return sum[SUM_BITS] ? '1 : sum[SUM_BITS-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      track_drops <= '0;
      cand_drops <= '0;
      truncated <= '0;
      read_drops <= '0;
      events <= '0;
    end else begin
      track_drops <= saturating_add(track_drops, {1'b0, track_dropped});
      cand_drops <= saturating_add(cand_drops, {1'b0, cand_dropped});
      truncated <= saturating_add(truncated, truncated_count);
      read_drops <= saturating_add(read_drops, {2'b00, reply_dropped});
      events <= saturating_add(events, {2'b00, close});
    end
  end

  // REGISTER READ
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    case (cmd_addr)
      ADDR_ETA_LO: read_data[ANGLE_BITS-1:0] = shadow.eta_lo;
      ADDR_ETA_HI: read_data[ANGLE_BITS-1:0] = shadow.eta_hi;
      ADDR_INNER_R2: read_data[RADIUS_BITS-1:0] = shadow.inner_r2;
      ADDR_OUTER_R2: read_data[RADIUS_BITS-1:0] = shadow.outer_r2;
      8'h04, 8'h05, 8'h06, 8'h07: read_data[RATIO_BITS-1:0] = shadow.ratio[cmd_addr[1:0]];
      ADDR_TRACK_DROPS: read_data = track_drops;
      ADDR_CAND_DROPS: read_data = cand_drops;
      ADDR_TRUNCATED: read_data = truncated;
      ADDR_READ_DROPS: read_data = read_drops;
      ADDR_EVENTS: read_data = events;
      default: read_data = '0;
    endcase
  end

  // REPLY REGISTER
  logic [7:0]  reply_addr;
  logic [15:0] reply_data;
  logic        reply_clk;

  iso_clock_gate reply_gate (
    .clk(clk),
    .enable(read_hit),
    .scan_en(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_addr <= cmd_addr;
    reply_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_push <= 1'b0;
    end else begin
      reply_push <= read_hit;
    end
  end

  assign reply_word = {WORD_REPLY, tile_id, 1'b0, 9'd0, reply_addr, 8'd0, 16'd0, reply_data};

endmodule
