// Three-way streaming merge of the track lists, followed by the head replay.
module iso_merge
  import iso_pkg::*;
#(
  parameter int WINDOW_DEPTH = iso_pkg::TILE_WINDOW_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  merge_start,

  // LISTS
  input  logic [MAX_TRACKS-1:0]                 own_valid,
  input  logic [MAX_TRACKS-1:0][TRACK_BITS-1:0] own_track,
  input  logic [MAX_TRACKS-1:0]                 south_valid,
  input  logic [MAX_TRACKS-1:0][TRACK_BITS-1:0] south_track,
  input  logic [MAX_TRACKS-1:0]                 north_valid,
  input  logic [MAX_TRACKS-1:0][TRACK_BITS-1:0] north_track,
  input  logic                                  north_arrival_valid,
  input  logic [TRACK_BITS-1:0]                 north_arrival_track,

  // STREAM WORD, POSITION M AT TAU 9+M
  output logic                                  stream_valid,
  output logic                                  stream_replay,
  output logic [6:0]                            stream_position,
  output logic [5:0]                            stream_index,
  output logic [TRACK_BITS-1:0]                 stream_track
);

  localparam int REPLAY_MAX = 2 * WINDOW_DEPTH;
  localparam logic [MAX_TRACKS-1:0] FIRST_ENTRY = MAX_TRACKS'(1);
  localparam logic [MAX_TRACKS-1:0] SECOND_ENTRY = MAX_TRACKS'(2);

  // Order of objects: phi, eta, pT, with the signs flipped so that an
  // unsigned compare orders signed fields.
  function automatic logic [TRACK_BITS-1:0] sort_key(input logic [TRACK_BITS-1:0] track);
    return {track[ANGLE_BITS-1] ^ 1'b1, track[ANGLE_BITS-2:0],
            track[2*ANGLE_BITS-1] ^ 1'b1, track[2*ANGLE_BITS-2:ANGLE_BITS],
            track[TRACK_BITS-1:2*ANGLE_BITS]};
  endfunction

  // A valid head goes before an empty one whatever its contents.
  function automatic logic goes_before(input logic                  entry_valid,
                                       input logic [TRACK_BITS-1:0] entry,
                                       input logic                  other_valid,
                                       input logic [TRACK_BITS-1:0] other);
    return entry_valid && (!other_valid || sort_key(entry) < sort_key(other));
  endfunction

  function automatic int entry_number(input logic [MAX_TRACKS-1:0] pointer);
    int number;
    number = MAX_TRACKS;
    for (int index = MAX_TRACKS - 1; index >= 0; index--) begin
      if (pointer[index]) begin
        number = index;
      end
    end
    return number;
  endfunction

  // STATE
  // Each list has a one-hot read pointer, all zero once it is used up. The
  // north list's head is taken straight from its input register while every
  // step so far has taken a north track, because that entry is not yet in
  // the buffer.
  logic                  running;
  logic                  replay;
  logic                  first_step;
  logic [6:0]            position;
  logic [5:0]            index;
  logic [5:0]            length;
  logic [MAX_TRACKS-1:0] own_pointer;
  logic [MAX_TRACKS-1:0] south_pointer;
  logic [MAX_TRACKS-1:0] north_pointer;
  logic                  caught_up;

  // HEADS
  logic                  own_head_valid;
  logic [TRACK_BITS-1:0] own_head;
  logic                  south_head_valid;
  logic [TRACK_BITS-1:0] south_head;
  logic                  north_buffer_valid;
  logic [TRACK_BITS-1:0] north_buffer_head;
  logic                  north_head_valid;
  logic [TRACK_BITS-1:0] north_head;

  always_comb begin
    own_head = '0;
    south_head = '0;
    north_buffer_head = '0;
    for (int entry = 0; entry < MAX_TRACKS; entry++) begin
      own_head = own_head | ({TRACK_BITS{own_pointer[entry]}} & own_track[entry]);
      south_head = south_head | ({TRACK_BITS{south_pointer[entry]}} & south_track[entry]);
      north_buffer_head = north_buffer_head | ({TRACK_BITS{north_pointer[entry]}} & north_track[entry]);
    end
  end

  assign own_head_valid = |(own_pointer & own_valid);
  assign south_head_valid = |(south_pointer & south_valid);
  assign north_buffer_valid = |(north_pointer & north_valid);
  assign north_head_valid = caught_up ? north_arrival_valid && |north_pointer : north_buffer_valid;
  assign north_head = caught_up ? north_arrival_track : north_buffer_head;

  // THREE-WAY COMPARE
  logic pick_north;
  logic pick_own;
  logic pick_south;
  logic any_head;

  assign pick_north = goes_before(north_head_valid, north_head, own_head_valid, own_head) &&
                      goes_before(north_head_valid, north_head, south_head_valid, south_head);
  assign pick_own = !pick_north && goes_before(own_head_valid, own_head, south_head_valid, south_head);
  assign pick_south = !pick_north && !pick_own;
  assign any_head = own_head_valid || south_head_valid || north_head_valid;

  logic [TRACK_BITS-1:0] picked;

  assign picked = ({TRACK_BITS{pick_own}} & own_head) |
                  ({TRACK_BITS{pick_south}} & south_head) |
                  ({TRACK_BITS{pick_north}} & north_head);

  // FIRST WORD
  // The replay begins with stream word 0, and the lists resume from the
  // pointers that followed it, so the end of the first pass needs no compare.
  logic                  head_clk;
  logic [TRACK_BITS-1:0] head_track;
  logic                  head_from_own;
  logic                  head_from_south;

  iso_clock_gate head_gate (
    .clk(clk),
    .enable(first_step),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_track <= picked;
    head_from_own <= pick_own;
    head_from_south <= pick_south;
  end

  // STEP
  logic                  pass_end;
  logic                  replay_start;
  logic                  advance;
  logic                  last_word;
  logic [5:0]            index_next;

  assign pass_end = running && !replay && !any_head;
  assign replay_start = pass_end && position != '0;
  assign advance = running && any_head;
  assign index_next = index + 6'd1;
  assign last_word = replay_start ? position == 7'd1 :
                     replay && (index_next == length || index_next == 6'(REPLAY_MAX));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      replay <= 1'b0;
      first_step <= 1'b0;
    end else if (merge_start) begin
      running <= 1'b1;
      replay <= 1'b0;
      first_step <= 1'b1;
    end else begin
      first_step <= 1'b0;
      if ((pass_end && !replay_start) || ((advance || replay_start) && last_word)) begin
        running <= 1'b0;
      end
      if (replay_start) begin
        replay <= 1'b1;
      end
    end
  end

  // The pointers and counts change only at a start, the replay start or a step.
  logic step_clk;

  iso_clock_gate step_gate (
    .clk(clk),
    .enable(merge_start || replay_start || advance),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (merge_start) begin
      position <= '0;
      index <= '0;
      own_pointer <= FIRST_ENTRY;
      south_pointer <= FIRST_ENTRY;
      north_pointer <= FIRST_ENTRY;
      caught_up <= 1'b1;
    end else if (replay_start) begin
      position <= position + 7'd1;
      index <= 6'd1;
      length <= position[5:0];
      own_pointer <= head_from_own ? SECOND_ENTRY : FIRST_ENTRY;
      south_pointer <= head_from_south ? SECOND_ENTRY : FIRST_ENTRY;
      north_pointer <= head_from_own || head_from_south ? FIRST_ENTRY : SECOND_ENTRY;
      caught_up <= 1'b0;
    end else if (advance) begin
      position <= position + 7'd1;
      index <= index_next;
      if (pick_own) begin
        own_pointer <= own_pointer << 1;
      end
      if (pick_south) begin
        south_pointer <= south_pointer << 1;
      end
      if (pick_north) begin
        north_pointer <= north_pointer << 1;
      end
      caught_up <= caught_up && pick_north;
    end
  end

  // STREAM REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
      stream_replay <= 1'b0;
    end else begin
      stream_valid <= advance || replay_start;
      stream_replay <= replay || replay_start;
    end
  end

  // The word loads only with a valid word, and is read only behind one.
  logic word_clk;

  iso_clock_gate word_gate (
    .clk(clk),
    .enable(advance || replay_start),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    stream_position <= position;
    stream_index <= replay_start ? '0 : index;
    stream_track <= replay_start ? head_track : picked;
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
  // A north entry reaches the buffer one cycle after its input register, and
  // the list is replayed exactly as it was first merged.
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && running) begin
      if (caught_up) begin
        assert (north_pointer == '0 || entry_number(north_pointer) == int'(position));
      end else begin
        assert (entry_number(north_pointer) < int'(position) || north_pointer == '0);
      end
      assert (entry_number(south_pointer) <= int'(position) + 1 || south_pointer == '0);
      assert (int'(position) < MAX_LIST + REPLAY_MAX);
      if (replay) begin
        assert (any_head);
      end
    end
  end

endmodule
