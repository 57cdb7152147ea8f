`timescale 1ns / 1ps

// Four free-running bench clocks with unrelated phases.
module hawfinch_tb_clocks (
  output logic clk_a,
  output logic clk_b,
  output logic clk_adp,
  output logic scan_clk
);

  localparam real PERIOD_B = 1.3563;
  localparam real PERIOD_ADP = 1.25;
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
