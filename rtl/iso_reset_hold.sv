// Block reset register with its hold counter.
module iso_reset_hold
  import iso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic rst,                     // internal reset, also the lane's reset bit
  output logic rst_link                 // reset of the logic behind the link input registers
);

  logic [4:0] hold_count;

  // HOLD COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_count <= 5'(RESET_HOLD - 1);
    else if (hold_count != 5'd0)
      hold_count <= hold_count - 5'd1;
  end

  // RESET REGISTERS
  // The link logic stays in reset one cycle longer than the rest, because the
  // word sampled at the edge that ends the reset is still to be ignored.
  always_ff @(posedge clk) begin
    rst <= !rst_n || hold_count != 5'd0;
    rst_link <= !rst_n || hold_count != 5'd0 || rst;
  end

endmodule
