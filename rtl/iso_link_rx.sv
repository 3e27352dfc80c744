// Receiver of one input link.
module iso_link_rx
  import iso_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_link,

  // PORT
  // Bits 53:48 and 39:36 are ignored in every word format and get no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            link_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   link_valid,
  input  logic                   link_soe,

  // EVENT CONTROL
  input  logic                   cancel,
  input  logic [3:0]             delay,                 // deskew taps, 0 to 8
  output logic                   frame_start,
  output logic                   frame_end,             // idle cycle after slot 128
  output logic                   frame_error,
  output logic [11:0]            bx,
  output logic [OBJECT_BITS-1:0] object,

  // PACKETS
  output logic                   command_valid,
  output logic                   command_read,
  output logic [1:0]             command_target,
  output logic [3:0]             command_tile,
  output logic [7:0]             command_addr,
  output logic [15:0]            command_data,
  output logic                   bad_packet
);

  typedef enum logic [2:0] {
    SYNC,
    IDLE,
    PACKET,
    AFTER_DATA,
    FRAME,
    CHECK
  } state_t;

  localparam logic [1:0] TARGET_ALL = 2'd1;
  localparam logic [1:0] TARGET_INVALID = 2'd3;

  // INPUT REGISTERS
  logic [1:0]             kind;
  logic [1:0]             packet_op;
  logic [1:0]             packet_target;
  logic [3:0]             packet_tile;
  logic [7:0]             packet_addr;
  logic [TYPE_BITS+TRACK_BITS-1:0] payload;   // type, pt, eta, phi; also bx and packet data
  logic                   valid_q;
  logic                   soe_q;

  always_ff @(posedge clk) begin
    kind <= link_data[63:62];
    packet_op <= link_data[61:60];
    packet_target <= link_data[59:58];
    packet_tile <= link_data[57:54];
    packet_addr <= link_data[47:40];
    payload <= link_data[TYPE_BITS+TRACK_BITS-1:0];
    soe_q <= link_soe;
    if (rst)
      valid_q <= 1'b0;
    else
      valid_q <= link_valid;
  end

  logic header;
  logic plain_word;

  assign header = valid_q && soe_q;
  assign plain_word = valid_q && !soe_q;

  // HEADER SPACING
  logic [7:0] header_age;                       // cycles since the last header, saturating
  logic       header_early;
  logic       header_allowed;                   // link is between frames

  assign header_early = header_age < 8'(MIN_FRAME_SPACING);

  // A header inside a frame is a frame error and does not restart the spacing.
  always_ff @(posedge clk) begin
    if (rst_link)
      header_age <= 8'(MIN_FRAME_SPACING);
    else if (header && header_allowed)
      header_age <= 8'd1;
    else if (header_early)
      header_age <= header_age + 8'd1;
  end

  // LINK STATE
  state_t     state;
  state_t     state_next;
  logic [6:0] slot_count;                       // slots taken in this frame
  logic       packet_load;
  logic       packet_invalid;
  logic       read_q;
  logic [1:0] target_q;
  logic [3:0] tile_q;
  logic [7:0] addr_q;
  logic       invalid_q;

  assign header_allowed = state == SYNC || state == IDLE || state == PACKET || state == AFTER_DATA;
  assign frame_start = header && header_allowed && !header_early;

  always_comb begin
    state_next = state;
    frame_end = 1'b0;
    frame_error = 1'b0;
    command_valid = 1'b0;
    bad_packet = 1'b0;
    packet_load = 1'b0;

    // Header outside a frame
    if (header && header_allowed) begin
      frame_error = header_early;
      state_next = header_early ? SYNC : FRAME;
    end

    case (state)
      SYNC: begin
        if (!valid_q)
          state_next = IDLE;
      end
      IDLE: begin
        if (plain_word && kind == KIND_PACKET) begin
          packet_load = 1'b1;
          state_next = PACKET;
        end else if (plain_word) begin
          bad_packet = 1'b1;
          state_next = SYNC;
        end
      end
      PACKET: begin
        command_valid = plain_word && !invalid_q;
        bad_packet = !plain_word || invalid_q;
        if (plain_word)
          state_next = AFTER_DATA;
        else if (!valid_q)
          state_next = IDLE;
      end
      AFTER_DATA: begin
        // A packet header needs an idle cycle before it.
        if (plain_word) begin
          bad_packet = 1'b1;
          state_next = SYNC;
        end else if (!valid_q) begin
          state_next = IDLE;
        end
      end
      FRAME: begin
        if (!plain_word) begin
          frame_error = 1'b1;
          state_next = SYNC;
        end else if (slot_count == 7'(SLOTS_PER_FRAME - 1)) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        frame_error = valid_q;
        frame_end = !valid_q;
        state_next = valid_q ? SYNC : IDLE;
      end
      default: begin
        state_next = SYNC;
      end
    endcase

    // A cancel cuts the frame that a link is in, so the rest of it is ignored. A link between
    // frames keeps its state, and a packet on it goes on.
    if (cancel && (state_next == FRAME || state_next == CHECK))
      state_next = SYNC;
  end

  always_ff @(posedge clk) begin
    if (rst_link)
      state <= SYNC;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (frame_start)
      slot_count <= 7'd0;
    else if (state == FRAME)
      slot_count <= slot_count + 7'd1;
  end

  // PACKET HEADER
  assign packet_invalid = packet_op[1] || packet_target == TARGET_INVALID || (packet_op[0] && packet_target == TARGET_ALL);

  always_ff @(posedge clk) begin
    if (packet_load) begin
      read_q <= packet_op[0];
      target_q <= packet_target;
      tile_q <= packet_tile;
      addr_q <= packet_addr;
      invalid_q <= packet_invalid;
    end
  end

  assign command_read = read_q;
  assign command_target = target_q;
  assign command_tile = tile_q;
  assign command_addr = addr_q;
  assign command_data = payload[15:0];
  assign bx = payload[11:0];

  // DESKEW
  logic [OBJECT_BITS-1:0] slot_object;
  logic [OBJECT_BITS-1:0] delay_line [MAX_LINK_SKEW];    // entry n holds the word n + 1 cycles older

  assign slot_object = {kind == KIND_PACKET ? KIND_NULL : kind, payload};

  always_ff @(posedge clk) begin
    delay_line[0] <= slot_object;
    for (int tap = 1; tap < MAX_LINK_SKEW; tap++)
      delay_line[tap] <= delay_line[tap-1];
  end

  always_comb begin
    if (delay == 4'd0)
      object = slot_object;
    else
      object = delay_line[3'(delay - 4'd1)];
  end

endmodule
