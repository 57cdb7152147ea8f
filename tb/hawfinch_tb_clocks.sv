`timescale 1ns / 1fs

// Four free-running bench clocks with unrelated phases.
module hawfinch_tb_clocks #(
  parameter real PPM_B = 0.0,           // clk_b below 737.28 MHz, in ppm
  parameter real PPM_ADP = 0.0          // clk_adp below 800 MHz, in ppm
) (
  output logic clk_a,
  output logic clk_b,
  output logic clk_adp,
  output logic scan_clk
);

  // The femtosecond grid keeps every half period exact, so a pulse of clk_a lasts 452.1 ps.
  localparam real PERIOD_B = 1.3563 * (1.0 + PPM_B * 1.0e-6);
  localparam real PERIOD_ADP = 1.25 * (1.0 + PPM_ADP * 1.0e-6);
  localparam real PERIOD_SCAN = 10.0;

  real period_a = 0.9042;

  initial begin
    clk_a = 0;
    void'($value$plusargs("period_ns=%f", period_a));
    #0.131;
    forever #(period_a / 2.0) clk_a = ~clk_a;
  end

  initial begin
    clk_b = 0;
    #0.417;
    forever #(PERIOD_B / 2.0) clk_b = ~clk_b;
  end

  initial begin
    clk_adp = 0;
    #0.779;
    forever #(PERIOD_ADP / 2.0) clk_adp = ~clk_adp;
  end

  initial begin
    scan_clk = 0;
    #2.3;
    forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
  end

endmodule
