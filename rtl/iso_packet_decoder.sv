// Decoder that orders configuration commands into the lane and serves the top registers.
module iso_packet_decoder
  import iso_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_link,

  // LINK RECEIVERS
  input  logic [1:0]              command_valid,
  input  logic [1:0]              command_read,
  input  logic [1:0][1:0]         command_target,
  input  logic [1:0][3:0]         command_tile,
  input  logic [1:0][7:0]         command_addr,
  input  logic [1:0][15:0]        command_data,

  // LANE
  output logic [COMMAND_BITS-1:0] lane_cmd,

  // TOP REGISTERS
  output logic                    scratch_write,
  output logic [15:0]             scratch_data,
  output logic [7:0]              read_addr,
  input  logic [15:0]             read_data,
  output logic                    read_dropped,

  // REPLIES
  input  logic                    reply_full,
  output logic                    reply_push,
  output logic [7:0]              reply_addr,
  output logic [15:0]             reply_data
);

  localparam logic [1:0] TARGET_ALL = 2'd1;
  localparam logic [1:0] TARGET_TOP = 2'd2;
  localparam logic [7:0] ADDR_SCRATCH = 8'h00;

  // ORDER OF COMMANDS
  // Link 1's command waits one cycle behind link 0's. Data words on one link
  // are at least three cycles apart, so the held command always leaves before
  // the next one arrives.
  logic        held_valid;
  logic        held_read;
  logic [1:0]  held_target;
  logic [3:0]  held_tile;
  logic [7:0]  held_addr;
  logic [15:0] held_data;
  logic        take;
  logic        link;                            // link of the command taken now
  logic        next_read;
  logic [1:0]  next_target;
  logic [3:0]  next_tile;
  logic [7:0]  next_addr;
  logic [15:0] next_data;

  always_ff @(posedge clk) begin
    if (rst_link)
      held_valid <= 1'b0;
    else
      held_valid <= &command_valid;
  end

  always_ff @(posedge clk) begin
    if (&command_valid) begin
      held_read <= command_read[1];
      held_target <= command_target[1];
      held_tile <= command_tile[1];
      held_addr <= command_addr[1];
      held_data <= command_data[1];
    end
  end

  // Checks start after the first reset, so that a random start state is not
  // taken for a fault.
  // verilator lint_off PROCASSINIT
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk)
    if (rst_link)
      checks_armed <= 1'b1;

  always_ff @(posedge clk) begin
    if (checks_armed && !rst_link)
      assert (!(held_valid && |command_valid));
  end

  assign take = held_valid || |command_valid;
  assign link = !command_valid[0];

  always_comb begin
    if (held_valid) begin
      next_read = held_read;
      next_target = held_target;
      next_tile = held_tile;
      next_addr = held_addr;
      next_data = held_data;
    end else begin
      next_read = command_read[link];
      next_target = command_target[link];
      next_tile = command_tile[link];
      next_addr = command_addr[link];
      next_data = command_data[link];
    end
  end

  // LANE COMMAND
  always_ff @(posedge clk) begin
    if (rst_link)
      lane_cmd <= '0;
    else if (take && next_target != TARGET_TOP)
      lane_cmd <= {1'b1, next_read, next_target == TARGET_ALL, next_tile, next_addr, next_data};
    else
      lane_cmd <= '0;
  end

  // TOP COMMAND
  logic        top_valid;
  logic        top_read;
  logic [7:0]  top_addr;
  logic [15:0] top_data;

  always_ff @(posedge clk) begin
    if (rst_link)
      top_valid <= 1'b0;
    else
      top_valid <= take && next_target == TARGET_TOP;
  end

  always_ff @(posedge clk) begin
    top_read <= next_read;
    top_addr <= next_addr;
    top_data <= next_data;
  end

  assign scratch_write = top_valid && !top_read && top_addr == ADDR_SCRATCH;
  assign scratch_data = top_data;
  assign read_addr = top_addr;
  assign reply_push = top_valid && top_read && !reply_full;
  assign read_dropped = top_valid && top_read && reply_full;
  assign reply_addr = top_addr;
  assign reply_data = read_data;

endmodule
