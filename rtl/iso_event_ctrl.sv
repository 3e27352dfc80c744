// Event control that aligns the two links and drives start, close and abort into the lane.
module iso_event_ctrl
  import iso_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_link,

  // LINK RECEIVERS
  input  logic [1:0]             frame_start,
  input  logic [1:0]             frame_end,
  input  logic [1:0]             frame_error,
  input  logic [11:0]            bx_link0,
  input  logic [11:0]            bx_link1,
  input  logic [OBJECT_BITS-1:0] object_link0,
  input  logic [OBJECT_BITS-1:0] object_link1,
  output logic                   cancel,
  output logic [3:0]             delay_link0,
  output logic [3:0]             delay_link1,

  // LANE
  output logic [1:0]             lane_event,
  output logic [OBJECT_BITS-1:0] lane_obj0,
  output logic [OBJECT_BITS-1:0] lane_obj1,

  // FORMATTER AND STATUS
  output logic                   event_close,           // with the close in the lane register
  output logic [11:0]            event_bx0,
  output logic [11:0]            event_bx1,
  output logic                   event_cancelled
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  state_t     state;
  logic       first_link;                       // link whose header came first
  logic [3:0] wait_count;                       // cycles since the first header
  logic [7:0] slot;                             // aligned slot, 1 to 129 in RUN
  logic       start;
  logic       missing;
  logic       last_slot;
  logic       forward;

  // DECISIONS
  always_comb begin
    start = 1'b0;
    missing = 1'b0;
    case (state)
      IDLE: begin
        start = &frame_start;
      end
      WAIT: begin
        // A partner header one cycle too late is cancelled with its event.
        missing = wait_count == 4'(MAX_LINK_SKEW + 1);
        start = frame_start[!first_link] && !missing;
      end
      default: begin
      end
    endcase
  end

  assign last_slot = state == RUN && slot == 8'(SLOTS_PER_FRAME + 1);
  assign cancel = |frame_error || missing;
  assign forward = state == RUN && !last_slot && !cancel;
  assign event_cancelled = cancel;

  // EVENT STATE
  always_ff @(posedge clk) begin
    if (rst_link) begin
      state <= IDLE;
      delay_link0 <= 4'd0;
      delay_link1 <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (!cancel && start) begin
            state <= RUN;
            delay_link0 <= 4'd0;
            delay_link1 <= 4'd0;
          end else if (!cancel && |frame_start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (cancel) begin
            state <= IDLE;
          end else if (start) begin
            state <= RUN;
            delay_link0 <= first_link ? 4'd0 : wait_count;
            delay_link1 <= first_link ? wait_count : 4'd0;
          end
        end
        RUN: begin
          if (cancel || last_slot)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE)
      first_link <= frame_start[1];
    if (state == IDLE)
      wait_count <= 4'd1;
    else
      wait_count <= wait_count + 4'd1;
    if (state == RUN)
      slot <= slot + 8'd1;
    else
      slot <= 8'd1;
  end

  // Checks start after the first reset, so that a random start state is not
  // taken for a fault.
  // verilator lint_off PROCASSINIT
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk)
    if (rst_link)
      checks_armed <= 1'b1;

  // Only the event control sees both links, so it checks that a link never
  // starts a frame while the aligned event is still running.
  always_ff @(posedge clk) begin
    if (checks_armed && !rst_link) begin
      if (state == RUN)
        assert (frame_start == 2'b00);
      if (last_slot && !cancel)
        assert ((frame_end[0] && delay_link0 == 4'd0) || (frame_end[1] && delay_link1 == 4'd0));
    end
  end

  // BUNCH CROSSINGS
  always_ff @(posedge clk) begin
    if (frame_start[0])
      event_bx0 <= bx_link0;
    if (frame_start[1])
      event_bx1 <= bx_link1;
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (rst_link)
      lane_event <= EVENT_NONE;
    else if (cancel)
      lane_event <= state == RUN ? EVENT_ABORT : EVENT_NONE;
    else if (start)
      lane_event <= EVENT_START;
    else if (last_slot)
      lane_event <= EVENT_CLOSE;
    else
      lane_event <= EVENT_NONE;
  end

  always_ff @(posedge clk) begin
    lane_obj0 <= forward ? object_link0 : '0;
    lane_obj1 <= forward ? object_link1 : '0;
  end

  assign event_close = lane_event == EVENT_CLOSE;

endmodule
