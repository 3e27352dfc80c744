module iso_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] link0_data,
  input  logic        link0_valid,
  input  logic        link0_soe,
  input  logic [63:0] link1_data,
  input  logic        link1_valid,
  input  logic        link1_soe,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // WORKING TREE
  current_iso_top u_current (
    .clk(clk),
    .rst_n(rst_n),
    .link0_data(link0_data),
    .link0_valid(link0_valid),
    .link0_soe(link0_soe),
    .link1_data(link1_data),
    .link1_valid(link1_valid),
    .link1_soe(link1_soe),
    .out_data(out_data),
    .out_valid(out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // EARLIER RELEASE
  logic [63:0] base_out_data;
  logic        base_out_valid;
  logic [7:0]  base_scan_out;

  base_iso_top u_base (
    .clk(clk),
    .rst_n(rst_n),
    .link0_data(link0_data),
    .link0_valid(link0_valid),
    .link0_soe(link0_soe),
    .link1_data(link1_data),
    .link1_valid(link1_valid),
    .link1_soe(link1_soe),
    .out_data(base_out_data),
    .out_valid(base_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(base_scan_out)
  );

  // COMPARISON
  // The outputs are read just before each rising edge. They are what the
  // testbench sampled at the falling edge before it, so the cycle numbers
  // are the testbench's. Comparison starts once rst_n has been sampled low
  // and then high, and goes on through every later reset.
  int edges = 0;
  bit reset_seen = 1'b0;
  bit comparing = 1'b0;
  int compared = 0;
  int differences = 0;

  task automatic differ(input int cycle, input string port, input string current, input string base);
    if (differences == 0)
      $error("LOCKSTEP DIFFERENCE cycle %0d: %s is %s in the working tree and %s in the earlier release", cycle, port,
             current, base);
    differences++;
  endtask

  always @(posedge clk) begin
    if (comparing) begin
      compared++;
      if (out_valid !== base_out_valid)
        differ(edges - 1, "out_valid", $sformatf("%b", out_valid), $sformatf("%b", base_out_valid));
      if (out_data !== base_out_data)
        differ(edges - 1, "out_data", $sformatf("%016h", out_data), $sformatf("%016h", base_out_data));
      if (scan_out !== base_scan_out)
        differ(edges - 1, "scan_out", $sformatf("%02h", scan_out), $sformatf("%02h", base_scan_out));
    end

    if (rst_n === 1'b0)
      reset_seen = 1'b1;
    else if (rst_n === 1'b1 && reset_seen)
      comparing = 1'b1;
    edges++;
  end

  final begin
    $display("LOCKSTEP %0d cycles compared, %0d differences", compared, differences);
  end

endmodule
