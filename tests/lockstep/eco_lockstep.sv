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

  // RELEASE 1.3
  release13_iso_top u_release13 (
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

  // RELEASE 1.2
  logic [63:0] base_out_data;
  logic        base_out_valid;
  logic [7:0]  base_scan_out;

  release12_iso_top u_release12 (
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

  // PREDICTED FLAGS
  // Testbench cycles of the result words that carry the drop flag, as the
  // copy's model gives them for this case (+flags=FILE: a count, then one
  // cycle a line). In those cycles release 1.3 must differ from release 1.2
  // in bit 16 alone, and in no other cycle at all.
  localparam int MAX_FLAGS = 65536;
  localparam logic [63:0] FLAG_BIT = 64'h1_0000;

  logic [31:0] flag_list [0:MAX_FLAGS];
  bit flagged [int];
  int predicted = 0;
  int flags_reached = 0;
  bit flags_loaded = 1'b0;
  string flag_path;

  initial begin
    int handle;
    if (!$value$plusargs("flags=%s", flag_path)) begin
      $error("LOCKSTEP NO PREDICTION: no +flags=FILE given");
    end else begin
      handle = $fopen(flag_path, "r");
      if (handle == 0) begin
        $error("LOCKSTEP NO PREDICTION: cannot open %s", flag_path);
      end else begin
        $fclose(handle);
        flag_list[0] = '1;
        $readmemh(flag_path, flag_list);
        if ($isunknown(flag_list[0]) || flag_list[0] > 32'(MAX_FLAGS)) begin
          $error("LOCKSTEP NO PREDICTION: %s gives no count of at most %0d", flag_path, MAX_FLAGS);
        end else begin
          predicted = int'(flag_list[0]);
          flags_loaded = 1'b1;
          for (int i = 1; i <= predicted; i++) begin
            if ($isunknown(flag_list[i]) || flagged.exists(int'(flag_list[i]))) begin
              $error("LOCKSTEP NO PREDICTION: %s line %0d is unknown or repeated", flag_path, i + 1);
              flags_loaded = 1'b0;
            end
            flagged[int'(flag_list[i])] = 1'b1;
          end
        end
      end
    end
  end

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

  task automatic differ(input int cycle, input string port, input string release13, input string release12);
    if (differences == 0)
      $error("LOCKSTEP DIFFERENCE cycle %0d: %s is %s in release 1.3 and %s in release 1.2", cycle, port, release13,
             release12);
    differences++;
  endtask

  always @(posedge clk) begin
    if (comparing) begin
      compared++;
      if (out_valid !== base_out_valid)
        differ(edges - 1, "out_valid", $sformatf("%b", out_valid), $sformatf("%b", base_out_valid));
      if (flagged.exists(edges - 1)) begin
        flags_reached++;
        if (out_valid !== 1'b1 || out_data[63:62] !== 2'd1 || out_data[16] !== 1'b1
            || (out_data ^ base_out_data) !== FLAG_BIT)
          differ(edges - 1, "out_data, a result predicted with the drop flag,", $sformatf("%016h", out_data),
                 $sformatf("%016h", base_out_data));
      end else if (out_data !== base_out_data) begin
        differ(edges - 1, "out_data", $sformatf("%016h", out_data), $sformatf("%016h", base_out_data));
      end
      if (scan_out !== base_scan_out)
        differ(edges - 1, "scan_out", $sformatf("%02h", scan_out), $sformatf("%02h", base_scan_out));
    end

    if (rst_n === 1'b0)
      reset_seen = 1'b1;
    else if (rst_n === 1'b1 && reset_seen)
      comparing = 1'b1;
    edges++;
  end

  // A predicted flag that the run never reached counts as a difference, and
  // so does a prediction that could not be read.
  final begin
    if (!flags_loaded)
      differences++;
    if (flags_reached != predicted) begin
      $error("LOCKSTEP MISSED: %0d of %0d predicted drop flags fell outside the compared cycles",
             predicted - flags_reached, predicted);
      differences += predicted - flags_reached;
    end
    $display("LOCKSTEP %0d cycles compared, %0d differences, %0d predicted drop flags", compared, differences,
             predicted);
  end

endmodule
