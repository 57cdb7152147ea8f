`timescale 1ns / 1ps

// Scan clock, pattern source and judge for every chain of one netlist.
module hawfinch_scan_shift_check #(
  parameter string LEVEL = "lane"
) (
  output logic                                    scan_clk,
  output logic [hawfinch_scan_chains::CHAINS-1:0] scan_in,
  input  logic [hawfinch_scan_chains::CHAINS-1:0] scan_out
);

  import hawfinch_scan_chains::*;

  localparam real PERIOD_NS = 10.0;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > length)
        length = LENGTH[chain];
    return length;
  endfunction

  // Every chain is flushed for more than twice its length, so each output bit is judged
  // against the pattern over at least one whole chain after the chain is full.
  localparam int CYCLES = 2 * longest() + 64;

  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  string first_text [CHAINS];

  initial begin
    scan_clk = 0;
    forever #(PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  initial begin
    int failures;
    logic expected;
    string polarity;
    failures = 0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++)
        pattern[chain][cycle] = $urandom_range(1);
    end

    // SHIFT
    // Inputs change on the falling edge. After n rising edges the output of a chain of L flops
    // carries the bit that went in n - L cycles before, inverted where the chain inverts.
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < CYCLES) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
              first_text[chain] = $sformatf("expected %b, got %b", expected, scan_out[chain]);
            end
          end
        end
      end
      if (cycle < CYCLES)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][cycle];
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = INVERTS[chain] ? "inverted" : "true";
      if (mismatches[chain] == 0 && compared[chain] > LENGTH[chain]) begin
        $display("chain %s %0d: %0d flops, %s, %0d bits out as shifted in", LEVEL, chain, LENGTH[chain], polarity,
                 compared[chain]);
      end else begin
        failures++;
        $display("FAIL  chain %s %0d: %0d flops, %s, %0d of %0d bits wrong, first at shift %0d (%s)", LEVEL, chain,
                 LENGTH[chain], polarity, mismatches[chain], compared[chain], first_mismatch[chain], first_text[chain]);
      end
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS (%s, %0d chains, %0d shifts)", LEVEL, CHAINS, CYCLES);
    else
      $display("SCAN SHIFT FAIL (%s, %0d of %0d chains)", LEVEL, failures, CHAINS);
    $finish;
  end

endmodule
