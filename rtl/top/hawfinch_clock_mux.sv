// Glitch-free break-before-make mux of clk_a and clk_b.
module hawfinch_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic adp_clk,
  input  logic lane_clk,
  input  logic reset_a,    // power-up reset on clk_a
  input  logic reset_b,    // power-up reset on clk_b
  input  logic reset_adp,  // power-up reset on adp_clk
  input  logic rate_sel,
  input  logic mute,
  output logic gated_clk,
  output logic rate_ack,
  output logic rate_lane
);

  logic target;
  logic enable_a;
  logic enable_b;

  // TARGET ON ADP_CLK
  logic rate_sel_adp;
  logic mute_adp;
  logic enable_a_adp;
  logic enable_b_adp;
  logic settled;

  hawfinch_sync #(.WIDTH(4)) u_adp_sync (
    .clk (adp_clk),
    .d   ({rate_sel, mute, enable_a, enable_b}),
    .q   ({rate_sel_adp, mute_adp, enable_a_adp, enable_b_adp})
  );

  assign settled = target ? (enable_b_adp && !enable_a_adp) : (enable_a_adp && !enable_b_adp);

  always_ff @(posedge adp_clk) begin
    if (reset_adp) begin
      target   <= 1'b0;
      rate_ack <= 1'b0;
    end else if (settled) begin
      rate_ack <= target;
      if (mute_adp) begin
        target <= rate_sel_adp;
      end
    end
  end

  // ENABLE ON CLK_A
  logic target_a;
  logic enable_b_a;

  hawfinch_sync #(.WIDTH(2)) u_a_sync (
    .clk (clk_a),
    .d   ({target, enable_b}),
    .q   ({target_a, enable_b_a})
  );

  // The power-up reset closes the B gate and opens the A gate as soon as B is
  // seen closed, without waiting for the reset to end, so the sample domain is
  // clocked through its own reset.
  always_ff @(posedge clk_a) begin
    enable_a <= (reset_a || !target_a) && (enable_a || !enable_b_a);
  end

  // ENABLE ON CLK_B
  logic target_b;
  logic enable_a_b;

  hawfinch_sync #(.WIDTH(2)) u_b_sync (
    .clk (clk_b),
    .d   ({target, enable_a}),
    .q   ({target_b, enable_a_b})
  );

  always_ff @(posedge clk_b) begin
    if (reset_b) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= target_b && (enable_b || !enable_a_b);
    end
  end

  // GATES AND OR
  logic gated_a;
  logic gated_b;

  // Each mode's constraints hold the deselected gate's ENA at 0 and leave the
  // selected one live. An ENA held at 1 would let no rising edge through the
  // ICG in the timer, and every lane-clock register would be unclocked.
  hawfinch_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  hawfinch_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gated_clk   (gated_b)
  );

  hawfinch_clock_or u_clock_or (
    .clk_a   (gated_a),
    .clk_b   (gated_b),
    .clk_out (gated_clk)
  );

  // RATE IN THE LANE DOMAIN
  // The B gate's latch takes enable_b while clk_b is low, and this register
  // takes it at the same falling edge, so it names the source of the next
  // lane-clock edge. It changes half a clk_b period away from every B edge,
  // and the A gate opens only after the A side has seen enable_b low, so it
  // is steady around every lane-clock edge and needs no synchronizer.
  always_ff @(negedge clk_b) begin
    rate_lane <= enable_b;
  end

endmodule
