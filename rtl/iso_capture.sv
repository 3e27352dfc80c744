// Event capture of the tile's own tracks and candidates into the staging registers.
module iso_capture
  import iso_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,

  // LANE
  input  logic                                          start,
  input  logic                                          close,
  input  logic                                          cancel,
  input  logic [OBJECT_BITS-1:0]                        lane_obj0,
  input  logic [OBJECT_BITS-1:0]                        lane_obj1,

  // STRIP BOUNDS, ACTIVE COPY
  input  logic [ANGLE_BITS-1:0]                         eta_lo,
  input  logic [ANGLE_BITS-1:0]                         eta_hi,

  // STAGING TO THE SORTERS
  output logic [MAX_TRACKS-1:0]                         track_valid,
  output logic [MAX_TRACKS-1:0][TRACK_BITS-1:0]         track,
  output logic [MAX_CANDIDATES-1:0]                     cand_valid,
  output logic [MAX_CANDIDATES-1:0][TRACK_BITS+TYPE_BITS-1:0] cand,  // {type, pt, eta, phi}

  // DROP COUNTS THIS CYCLE
  output logic [1:0]                                    track_dropped,
  output logic [1:0]                                    cand_dropped,

  // DROP FLAG OF THE LAST CLOSED EVENT
  output logic                                          dropped
);

  localparam int CAND_BITS = TRACK_BITS + TYPE_BITS;

  // CAPTURE WINDOW
  // Objects are taken from the slot words between the start and the close.
  logic capturing;
  logic accept;

  always_ff @(posedge clk) begin
    if (rst || close || cancel) begin
      capturing <= 1'b0;
    end else if (start) begin
      capturing <= 1'b1;
    end
  end

  assign accept = capturing && !rst && !start && !close && !cancel;

  // OBJECT TESTS
  function automatic logic in_strip(input logic [ANGLE_BITS-1:0] eta,
                                    input logic [ANGLE_BITS-1:0] low,
                                    input logic [ANGLE_BITS-1:0] high);
    return $signed(low) <= $signed(eta) && $signed(eta) <= $signed(high);
  endfunction

  logic inside0;
  logic inside1;
  logic track0;
  logic track1;
  logic cand0;
  logic cand1;

  assign inside0 = accept && in_strip(lane_obj0[2*ANGLE_BITS-1:ANGLE_BITS], eta_lo, eta_hi);
  assign inside1 = accept && in_strip(lane_obj1[2*ANGLE_BITS-1:ANGLE_BITS], eta_lo, eta_hi);
  assign track0 = inside0 && lane_obj0[OBJECT_BITS-1 -: 2] == KIND_TRACK;
  assign track1 = inside1 && lane_obj1[OBJECT_BITS-1 -: 2] == KIND_TRACK;
  assign cand0 = inside0 && lane_obj0[OBJECT_BITS-1 -: 2] == KIND_CANDIDATE;
  assign cand1 = inside1 && lane_obj1[OBJECT_BITS-1 -: 2] == KIND_CANDIDATE;

  // TRACK STAGING
  // The valid slots form a prefix, so the next free slot is the first clear bit.
  logic [MAX_TRACKS-1:0] track_free;
  logic [MAX_TRACKS-1:0] track_take0;
  logic [MAX_TRACKS-1:0] track_take1;

  always_comb begin
    for (int slot = 0; slot < MAX_TRACKS; slot++) begin
      if (slot == 0) begin
        track_free[slot] = !track_valid[slot];
        track_take1[slot] = track_free[slot] && !track0 && track1;
      end else begin
        track_free[slot] = track_valid[slot-1] && !track_valid[slot];
        track_take1[slot] = track1 && (track0 ? track_free[slot-1] : track_free[slot]);
      end
      track_take0[slot] = track_free[slot] && track0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || cancel) begin
      track_valid <= '0;
    end else begin
      track_valid <= track_valid | track_take0 | track_take1;
    end
  end

  // A slot's clock runs only while it is the next free slot or the one after.
  for (genvar slot = 0; slot < MAX_TRACKS; slot++) begin : track_slot
    logic                  slot_open;
    logic                  slot_clk;
    logic [TRACK_BITS-1:0] held;

    if (slot == 0) begin : first
      assign slot_open = capturing && track_free[slot];
    end else begin : later
      assign slot_open = capturing && (track_free[slot] || track_free[slot-1]);
    end

    iso_clock_gate gate (
      .clk(clk),
      .enable(slot_open),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (track_take0[slot]) begin
        held <= lane_obj0[TRACK_BITS-1:0];
      end else if (track_take1[slot]) begin
        held <= lane_obj1[TRACK_BITS-1:0];
      end
    end

    assign track[slot] = held;
  end

  // CANDIDATE STAGING
  logic [MAX_CANDIDATES-1:0] cand_free;
  logic [MAX_CANDIDATES-1:0] cand_take0;
  logic [MAX_CANDIDATES-1:0] cand_take1;

  always_comb begin
    for (int slot = 0; slot < MAX_CANDIDATES; slot++) begin
      if (slot == 0) begin
        cand_free[slot] = !cand_valid[slot];
        cand_take1[slot] = cand_free[slot] && !cand0 && cand1;
      end else begin
        cand_free[slot] = cand_valid[slot-1] && !cand_valid[slot];
        cand_take1[slot] = cand1 && (cand0 ? cand_free[slot-1] : cand_free[slot]);
      end
      cand_take0[slot] = cand_free[slot] && cand0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || cancel) begin
      cand_valid <= '0;
    end else begin
      cand_valid <= cand_valid | cand_take0 | cand_take1;
    end
  end

  for (genvar slot = 0; slot < MAX_CANDIDATES; slot++) begin : cand_slot
    logic                 slot_open;
    logic                 slot_clk;
    logic [CAND_BITS-1:0] held;

    if (slot == 0) begin : first
      assign slot_open = capturing && cand_free[slot];
    end else begin : later
      assign slot_open = capturing && (cand_free[slot] || cand_free[slot-1]);
    end

    iso_clock_gate gate (
      .clk(clk),
      .enable(slot_open),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (cand_take0[slot]) begin
        held <= lane_obj0[CAND_BITS-1:0];
      end else if (cand_take1[slot]) begin
        held <= lane_obj1[CAND_BITS-1:0];
      end
    end

    assign cand[slot] = held;
  end

  // DROPS
  // Objects that find no free slot are dropped and counted.
  logic track_full;
  logic track_last;
  logic cand_full;
  logic cand_last;

  assign track_full = track_valid[MAX_TRACKS-1];
  assign track_last = track_free[MAX_TRACKS-1];
  assign cand_full = cand_valid[MAX_CANDIDATES-1];
  assign cand_last = cand_free[MAX_CANDIDATES-1];

  always_comb begin
    if (track_full) begin
      track_dropped = {1'b0, track0} + {1'b0, track1};
    end else begin
      track_dropped = {1'b0, track_last && track0 && track1};
    end
    if (cand_full) begin
      cand_dropped = {1'b0, cand0} + {1'b0, cand1};
    end else begin
      cand_dropped = {1'b0, cand_last && cand0 && cand1};
    end
  end

  // DROP FLAG
  // Any drop between the start and the close sets the flag of the event. It
  // is held from the close until the decision bank takes it with the rest
  // of the event's results, since the next event's capture starts earlier.
  logic drop_seen;

  always_ff @(posedge clk) begin
    if (rst || start || cancel)
      drop_seen <= 1'b0;
    else if (track_dropped != 2'd0 || cand_dropped != 2'd0)
      drop_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (close)
      dropped <= drop_seen;
  end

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

  // CHECKS
  // Slots fill in order, so the valid bits are always a prefix.
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert ((track_valid & (track_valid + 1'b1)) == '0);
      assert ((cand_valid & (cand_valid + 1'b1)) == '0);
    end
  end

endmodule
