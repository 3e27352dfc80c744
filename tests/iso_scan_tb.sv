module iso_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int CHECK_BITS = 128;               // bits judged at each scan_out after the chain has filled
  localparam int MAX_LENGTH = 32768;
  localparam real PERIOD_NS = 10.0;              // shift clock, 100 MHz

  // Synthesis and layout time every path from scan_en over ten 1.0 ns cycles,
  // launched with up to 400 ps of input delay. A change of scan_en therefore
  // needs 9.6 ns before the next rising edge of clk.
  localparam realtime SCAN_EN_SETUP_NS = 9.6;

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

  // CHAINS
  int chains;
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + CHECK_BITS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  // A 32-bit xorshift for each chain, so that every chain gets its own
  // pattern and runs repeat in any simulator.
  task automatic make_patterns();
    for (int i = 0; i < CHAINS; i++) begin
      logic [31:0] state;
      state = 32'h9e3779b9 ^ (32'(i + 1) * 32'h85ebca6b);
      for (int t = 0; t < MAX_LENGTH + CHECK_BITS; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][t] = state[0];
      end
    end
  endtask

  // SCAN ENABLE RULE
  // A change in the time step of a rising edge counts as launched by that
  // edge, whichever process runs first. The block waits on edges of
  // scan_en, because Verilator took a plain @(scan_en) block for
  // combinational logic and never ran it at a change.
  realtime scan_en_changed_at;
  bit scan_en_pending = 1'b0;

  always @(posedge scan_en or negedge scan_en) begin
    if ($realtime > 0.0) begin
      scan_en_changed_at = $realtime;
      scan_en_pending = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (scan_en_pending && scan_en_changed_at < $realtime) begin
      scan_enable_rule: assert ($realtime - scan_en_changed_at >= SCAN_EN_SETUP_NS)
      else $fatal(1, "SCAN FAIL: scan_en changed at %0.3f ns, %0.3f ns before the rising edge at %0.3f ns (%0.1f ns needed)",
                  scan_en_changed_at, $realtime - scan_en_changed_at, $realtime, SCAN_EN_SETUP_NS);
      scan_en_pending = 1'b0;
    end
  end

  initial begin
    int cycles;
    int failed;
    real scan_en_delay_ns;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > CHAINS)
      $fatal(1, "SCAN FAIL: no chain count (+chains=N, 1 to %0d)", CHAINS);
    cycles = 0;
    for (int i = 0; i < chains; i++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", i), length[i])
          || !$value$plusargs($sformatf("chain_invert%0d=%%d", i), value))
        $fatal(1, "SCAN FAIL: chain %0d has no length or inversion", i);
      if (length[i] < 1 || length[i] > MAX_LENGTH)
        $fatal(1, "SCAN FAIL: chain %0d length %0d outside 1 to %0d", i, length[i], MAX_LENGTH);
      invert[i] = value != 0;
      checked[i] = 0;
      errors[i] = 0;
      first_error[i] = -1;
      if (length[i] + CHECK_BITS > cycles)
        cycles = length[i] + CHECK_BITS;
    end
    make_patterns();

    // Shift mode from the first edge on, with the functional inputs quiet.
    // scan_en rises 100 ps after that edge, inside the flow's input delay.
    // +scan_en_ns=5 moves it to the falling edge, which breaks the rule.
    if (!$value$plusargs("scan_en_ns=%f", scan_en_delay_ns))
      scan_en_delay_ns = 0.1;
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    link0_data = '0;
    link0_valid = 1'b0;
    link0_soe = 1'b0;
    link1_data = '0;
    link1_valid = 1'b0;
    link1_soe = 1'b0;
    fork
      forever #(PERIOD_NS / 2.0) clk = ~clk;
    join_none
    @(posedge clk);
    #(scan_en_delay_ns) scan_en = 1'b1;

    // Bit t enters at the edge after cycle t and leaves a chain of length
    // L in cycle t + L, through an inversion where the chain has an odd
    // number of them.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int i = 0; i < chains; i++) begin
        if (t >= length[i] && t < length[i] + CHECK_BITS) begin
          checked[i]++;
          if (scan_out[i] !== (pattern[i][t - length[i]] ^ invert[i])) begin
            if (errors[i] == 0)
              first_error[i] = t - length[i];
            errors[i]++;
          end
        end
        scan_in[i] = pattern[i][t];
      end
    end

    // VERDICT
    failed = 0;
    for (int i = 0; i < chains; i++) begin
      if (errors[i] == 0) begin
        $display("chain %0d: %0d flops%s, %0d bits out as shifted in", i, length[i], invert[i] ? ", inverting" : "",
                 checked[i]);
      end else begin
        $display("chain %0d: %0d flops%s, %0d of %0d bits wrong, first bit %0d", i, length[i],
                 invert[i] ? ", inverting" : "", errors[i], checked[i], first_error[i]);
        failed++;
      end
    end
    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, chains);
    $display("SCAN PASS: %0d chains shifted %0d cycles", chains, cycles);
    $finish;
  end

endmodule
