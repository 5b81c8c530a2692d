// Scan flush: shift a known stream through every chain and compare what comes out
module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import scan_flush_config::*;

  localparam int WALK = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_flush_dut dut (.*);

  // shift clock, 10 ns
  always #5 clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit stream [CHAINS][$];
  int wrong [CHAINS];
  int checked [CHAINS];

  initial begin
    logic [23:0] table_entry [CHAINS];
    string chains_file;
    int margin;
    int seed;
    int cycles;
    int failures;

    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "scan flush: no +chains file");
    if (!$value$plusargs("margin=%d", margin)) margin = 48;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int c = 0; c < CHAINS; c++) table_entry[c] = 'x;
    $readmemh(chains_file, table_entry);
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(table_entry[c])) $fatal(1, "scan flush: no entry for chain %0d", c);
      length[c] = table_entry[c][19:0];
      invert[c] = table_entry[c][20];
      if (length[c] + margin > cycles) cycles = length[c] + margin;
    end
    void'($urandom(seed));

    // Each chain gets a walking one at its own place, then random bits.
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < cycles; t++) begin
        if (t < WALK) stream[c].push_back(t == 4 + (c % (WALK - 4)));
        else stream[c].push_back($urandom_range(1));
      end
    end

    // drive at the falling edge, sample before the next drive
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] && t - length[c] < stream[c].size()) begin
          logic expected;
          expected = stream[c][t - length[c]] ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            wrong[c]++;
            if (wrong[c] <= 5)
              $display("scan flush: chain %0d cycle %0d: got %b, expected %b", c, t, scan_out[c], expected);
          end
        end
        scan_in[c] = stream[c][t];
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan flush: chain %0d length %0d inverts %0d: %0d bits checked, %0d wrong",
               c, length[c], invert[c], checked[c], wrong[c]);
      if (wrong[c] > 0 || checked[c] < margin) failures++;
    end
    if (failures > 0) $error("scan flush: FAIL on %0d chains", failures);
    else $display("scan flush: PASS");
    $finish;
  end

endmodule
