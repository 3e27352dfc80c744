module iso_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 65536;
  localparam int SETTLE = 2;                     // cycles from the first low rst_n to a known out_valid

  // PORTS
  logic clk;
  logic rst_n;
  logic [63:0] link0_data;
  logic link0_valid;
  logic link0_soe;
  logic [63:0] link1_data;
  logic link1_valid;
  logic link1_soe;
  logic [63:0] out_data;
  logic out_valid;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  iso_top dut (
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

  // STIMULUS
  // The testbench's own case files, so that the reset sequence and the
  // traffic around it are exactly those of the testbench.
  logic [135:0] stimulus [0:MAX_CYCLES];
  string case_name;
  int cycles;
  int judge_from;

  // UNKNOWN COUNTS
  int unknown_count [9];                         // out_valid, then scan_out[0] to [7]
  int first_unknown [9];

  task automatic apply(input int index);
    logic [132:0] word;
    word = (index < cycles) ? stimulus[index + 1][132:0] : {1'b1, 132'd0};
    rst_n = word[132];
    link0_valid = word[131];
    link0_soe = word[130];
    link0_data = word[129:66];
    link1_valid = word[65];
    link1_soe = word[64];
    link1_data = word[63:0];
  endtask

  task automatic count(input int item, input logic value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown_count[item] == 0)
        first_unknown[item] = cycle;
      unknown_count[item]++;
    end
  endtask

  function automatic string item_name(input int item);
    return (item == 0) ? "out_valid" : $sformatf("scan_out[%0d]", item - 1);
  endfunction

  initial begin
    int failed;

    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    stimulus[0] = '0;
    foreach (unknown_count[i]) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1;
    end

    if (!$value$plusargs("case=%s", case_name))
      case_name = "r5_reset_short";
    $readmemh({"tests/cases/", case_name, ".stim"}, stimulus);
    cycles = int'(stimulus[0]);
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "XCHECK FAIL: tests/cases/%s.stim cannot be read", case_name);

    judge_from = -1;
    for (int i = 0; i < cycles && judge_from < 0; i++)
      if (!stimulus[i + 1][132])
        judge_from = i + SETTLE;
    if (judge_from < 0)
      $fatal(1, "XCHECK FAIL: %s never asserts rst_n", case_name);

    // Inputs change and outputs are sampled on the falling edge, as in the testbench.
    apply(0);
    fork
      forever #0.5 clk = ~clk;
    join_none
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle >= judge_from) begin
        count(0, out_valid, cycle);
        foreach (scan_out[i])
          count(i + 1, scan_out[i], cycle);
      end
      apply(cycle + 1);
    end

    // VERDICT
    failed = 0;
    foreach (unknown_count[i]) begin
      if (unknown_count[i] == 0) begin
        $display("%s: known in all %0d cycles from cycle %0d", item_name(i), cycles - judge_from, judge_from);
      end else begin
        $display("%s: unknown in %0d of %0d cycles, first at cycle %0d", item_name(i), unknown_count[i],
                 cycles - judge_from, first_unknown[i]);
        failed++;
      end
    end
    if (failed != 0)
      $fatal(1, "XCHECK FAIL: %0d outputs unknown after reset in %s", failed, case_name);
    $display("XCHECK PASS: %s, outputs known from cycle %0d", case_name, judge_from);
    $finish;
  end

endmodule
