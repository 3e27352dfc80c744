// Sixteen-input bitonic sorter for the tile's own tracks, two layers a cycle.
module iso_sort16
  import iso_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  close,

  // STAGING, READ AT THE EDGE THAT ENDS TAU 0
  input  logic [MAX_TRACKS-1:0]                 staging_valid,
  input  logic [MAX_TRACKS-1:0][TRACK_BITS-1:0] staging_track,

  // SORTED LIST FROM TAU 5, HELD TO THE NEXT EVENT
  output logic [MAX_TRACKS-1:0]                 sorted_valid,
  output logic [MAX_TRACKS-1:0][TRACK_BITS-1:0] sorted_track
);

  localparam int LANES = 16;
  localparam int LAYERS = 10;
  localparam int STAGES = LAYERS / 2;
  localparam int ENTRY_BITS = 1 + TRACK_BITS;       // {valid, track}

  // NETWORK SHAPE
  // Layers run in the order (size 2, span 1), (4, 2), (4, 1), (8, 4) and so on.
  function automatic int layer_size(input int layer);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int size = 2; size <= LANES; size = size * 2) begin
      for (int span = size / 2; span > 0; span = span / 2) begin
        if (count == layer) begin
          found = size;
        end
        count++;
      end
    end
    return found;
  endfunction

  function automatic int layer_span(input int layer);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int size = 2; size <= LANES; size = size * 2) begin
      for (int span = size / 2; span > 0; span = span / 2) begin
        if (count == layer) begin
          found = span;
        end
        count++;
      end
    end
    return found;
  endfunction

  // Lanes 12 to 15 enter empty, and an empty entry always leaves a cell on
  // its high side. This mask follows them through the network, so that
  // those cells become wires and their registers are left out.
  function automatic logic [LANES-1:0] known_empty(input int layers);
    logic [LANES-1:0] mask;
    logic [LANES-1:0] next;
    int               size;
    int               span;
    mask = '0;
    for (int lane = MAX_TRACKS; lane < LANES; lane++) begin
      mask[lane] = 1'b1;
    end
    for (int layer = 0; layer < layers; layer++) begin
      size = layer_size(layer);
      span = layer_span(layer);
      next = mask;
      for (int lane = 0; lane < LANES; lane++) begin
        if ((lane & span) == 0) begin
          if ((lane & size) == 0) begin
            next[lane] = mask[lane] && mask[lane | span];
            next[lane | span] = mask[lane] || mask[lane | span];
          end else begin
            next[lane] = mask[lane] || mask[lane | span];
            next[lane | span] = mask[lane] && mask[lane | span];
          end
        end
      end
      mask = next;
    end
    return mask;
  endfunction

  // Only lanes 0 to 11 leave the network. This mask marks the lanes whose
  // value after the given layer still reaches one of them.
  function automatic logic [LANES-1:0] needed(input int layers);
    logic [LANES-1:0] mask;
    int               span;
    logic             either;
    mask = '0;
    for (int lane = 0; lane < MAX_TRACKS; lane++) begin
      mask[lane] = 1'b1;
    end
    for (int layer = LAYERS - 1; layer >= layers; layer--) begin
      span = layer_span(layer);
      for (int lane = 0; lane < LANES; lane++) begin
        if ((lane & span) == 0) begin
          either = mask[lane] || mask[lane | span];
          mask[lane] = either;
          mask[lane | span] = either;
        end
      end
    end
    return mask;
  endfunction

  // Order of objects: phi, eta, pT, with the signs flipped so that an
  // unsigned compare orders signed fields.
  function automatic logic [TRACK_BITS-1:0] sort_key(input logic [TRACK_BITS-1:0] track);
    return {track[ANGLE_BITS-1] ^ 1'b1, track[ANGLE_BITS-2:0],
            track[2*ANGLE_BITS-1] ^ 1'b1, track[2*ANGLE_BITS-2:ANGLE_BITS],
            track[TRACK_BITS-1:2*ANGLE_BITS]};
  endfunction

  // Empty entries go last. The valid bits decide before the keys, so that
  // the unwritten contents of an empty entry never steer a cell.
  function automatic logic goes_after(input logic [ENTRY_BITS-1:0] entry,
                                      input logic [ENTRY_BITS-1:0] other);
    return other[TRACK_BITS] &&
           (!entry[TRACK_BITS] || sort_key(entry[TRACK_BITS-1:0]) > sort_key(other[TRACK_BITS-1:0]));
  endfunction

  // STAGE LOAD STROBES
  // Stage s loads at the edge that ends tau s.
  logic [STAGES-1:0] load;

  always_ff @(posedge clk) begin
    if (rst) begin
      load[STAGES-1:1] <= '0;
    end else begin
      load[STAGES-1:1] <= load[STAGES-2:0];
    end
  end

  assign load[0] = close;

  // NETWORK AND STAGE REGISTERS
  // Layer pair 2s, 2s+1 feeds stage register s. Lanes that are known empty
  // or never reach the output get no cell and no register.
  for (genvar layer = 0; layer < LAYERS; layer++) begin : network
    localparam int SIZE = layer_size(layer);
    localparam int SPAN = layer_span(layer);
    localparam logic [LANES-1:0] EMPTY_IN = known_empty(layer);
    localparam logic [LANES-1:0] NEEDED_IN = needed(layer);
    logic [ENTRY_BITS-1:0] in [LANES];
    logic [ENTRY_BITS-1:0] out [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : source
      if (EMPTY_IN[lane] || !NEEDED_IN[lane]) begin : idle
        assign in[lane] = '0;
      end else if (layer == 0) begin : staging
        assign in[lane] = {staging_valid[lane], staging_track[lane]};
      end else if (layer % 2 == 1) begin : through
        assign in[lane] = network[layer-1].out[lane];
      end else begin : registered
        assign in[lane] = pipeline[layer/2 - 1].stage[lane].held.q;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : node
      if ((lane & SPAN) == 0) begin : pair
        localparam int PARTNER = lane | SPAN;
        localparam int LOW = (lane & SIZE) == 0 ? lane : PARTNER;
        localparam int HIGH = (lane & SIZE) == 0 ? PARTNER : lane;

        if (!NEEDED_IN[lane] || (EMPTY_IN[lane] && EMPTY_IN[PARTNER])) begin : idle
          assign out[LOW] = '0;
          assign out[HIGH] = '0;
        end else if (EMPTY_IN[lane]) begin : lane_empty
          assign out[LOW] = in[PARTNER];
          assign out[HIGH] = '0;
        end else if (EMPTY_IN[PARTNER]) begin : partner_empty
          assign out[LOW] = in[lane];
          assign out[HIGH] = '0;
        end else begin : compare
          logic swap;
          assign swap = goes_after(in[lane], in[PARTNER]);
          assign out[LOW] = swap ? in[PARTNER] : in[lane];
          assign out[HIGH] = swap ? in[lane] : in[PARTNER];
        end
      end
    end
  end

  for (genvar index = 0; index < STAGES; index++) begin : pipeline
    localparam logic [LANES-1:0] EMPTY_OUT = known_empty(2 * index + 2);
    localparam logic [LANES-1:0] NEEDED_OUT = needed(2 * index + 2);
    logic stage_clk;

    iso_clock_gate gate (
      .clk(clk),
      .enable(load[index]),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : stage
      if (NEEDED_OUT[lane] && !EMPTY_OUT[lane]) begin : held
        logic [ENTRY_BITS-1:0] q;

        always_ff @(posedge stage_clk) begin
          q <= network[2 * index + 1].out[lane];
        end
      end
    end
  end

  // SORTED LIST
  for (genvar lane = 0; lane < MAX_TRACKS; lane++) begin : sorted
    assign {sorted_valid[lane], sorted_track[lane]} = pipeline[STAGES-1].stage[lane].held.q;
  end

endmodule
