// ============================================================================
// rsq_scan_flush_tb.sv: scan shift flush through every chain
// ============================================================================

module rsq_scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 4;

  // Shift mode clock, 100 MHz
  localparam realtime HALF_PERIOD = 5ns;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // The level comes from the command line (SCAN_DUT = rsq_slice or rsq_top).
  // Functional inputs stay unconnected and read as 0. Reset is held
  // asserted, since it acts only through the flops' D inputs, which shift
  // must ignore.
  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Each chain gets zeros for `fill` cycles (at least its length), one
  // marker bit, 2 x fill bits of its own pseudo-random sequence and zeros
  // again for fill cycles
  int                fill;
  int                total;
  int                expected_length [CHAINS];
  int                expected_invert [CHAINS];
  bit [31:0]         random_state [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  function automatic bit next_random(int chain);
    bit [31:0] state;
    state = random_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[chain] = state;
    return state[0];
  endfunction

  function automatic bit stimulus(int chain, int cycle);
    if (cycle < fill) begin
      return 1'b0;
    end
    if (cycle == fill) begin
      return 1'b1;
    end
    if (cycle <= 3 * fill) begin
      return next_random(chain);
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Flush and comparison
  // ==========================================================================

  // The bit shifted in at edge n leaves a chain of length L after edge
  // n + L - 1. The marker's arrival measures L and the fill's level
  // measures the inversion; every later bit is then compared.
  initial begin
    int failed;
    if (!$value$plusargs("fill=%d", fill)) begin
      fill = 4096;
    end
    total = 4 * fill + 2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        expected_length[chain] = 0;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), expected_invert[chain])) begin
        expected_invert[chain] = 0;
      end
      random_state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0427);
    end
    $display("FLUSH chains %0d fill %0d cycles %0d", CHAINS, fill, total);

    // One word a cycle: Verilator 5.046 mixes up the entries of an
    // unpacked array of 20 queues
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      sent.push_back(scan_in);
      @(posedge clk);
      @(negedge clk);
      seen.push_back(scan_out);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  length;
      int  compared;
      int  mismatches;
      int  first_mismatch;
      bit  invert;
      bit  pass;
      invert = seen[fill-1][chain];
      length = 0;
      for (int cycle = fill; cycle < total; cycle++) begin
        if (seen[cycle][chain] != invert) begin
          length = cycle - fill + 1;
          break;
        end
      end
      compared = 0;
      mismatches = 0;
      first_mismatch = -1;
      if (length > 0) begin
        for (int cycle = length - 1; cycle < total; cycle++) begin
          compared++;
          if (seen[cycle][chain] != (sent[cycle-length+1][chain] ^ invert)) begin
            if (mismatches == 0) begin
              first_mismatch = cycle;
            end
            mismatches++;
          end
        end
      end
      pass = length > 0 && mismatches == 0 && length == expected_length[chain]
             && int'(invert) == expected_invert[chain];
      $display("CHAIN %0d expected_length %0d expected_invert %0d length %0d invert %0d compared %0d mismatches %0d first_mismatch %0d %s",
               chain, expected_length[chain], expected_invert[chain], length, invert, compared,
               mismatches, first_mismatch, pass ? "PASS" : "FAIL");
      if (!pass) begin
        failed++;
      end
    end
    $display("SCAN FLUSH %s: %0d of %0d chains failed", failed == 0 ? "PASS" : "FAIL", failed, CHAINS);
    $finish;
  end

endmodule
