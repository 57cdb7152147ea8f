// Reset synchronizers, the sample reset hold and the cross-domain clears.
module hawfinch_reset_control (
  input  logic lane_clk,
  input  logic adp_clk,
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic adp_rst_n,
  input  logic mute,

  output logic smp_rst_n,
  output logic smp_clear,
  output logic mute_lane,

  output logic adp_srst_n,
  output logic adp_clear,

  output logic mux_reset_a,
  output logic mux_reset_b,
  output logic mux_reset_adp
);

  // Once its own cause has gone, a clear is held while the other side's clear
  // is seen, for at most this many clocks. Both sides' FIFO pointers are then
  // back at zero and synchronized before either side runs again.
  localparam logic [4:0] OVERLAP = 5'd16;

  logic sample_request;       // rst_n seen, waiting for the lane domain
  logic adp_request;          // adp_rst_n seen, waiting for the lane domain
  logic sample_request_lane;
  logic adp_request_lane;
  logic sample_seen;          // lane domain in clear with the request seen
  logic adp_seen;
  logic adp_clear_lane;
  logic sample_ack;
  logic adp_ack;
  logic smp_clear_adp;

  // ADAPTATION DOMAIN
  logic       rst_n_adp;
  logic       adp_rst_n_adp;
  logic       adp_cause;
  logic [4:0] adp_overlap;

  hawfinch_sync #(.WIDTH(2)) u_adp_reset_sync (
    .clk (adp_clk),
    .d   ({rst_n, adp_rst_n}),
    .q   ({rst_n_adp, adp_rst_n_adp})
  );

  hawfinch_sync #(.WIDTH(3)) u_adp_return_sync (
    .clk (adp_clk),
    .d   ({sample_seen, adp_seen, smp_clear}),
    .q   ({sample_ack, adp_ack, smp_clear_adp})
  );

  // Both requests stay raised until the lane domain has answered, because
  // the lane clock can be stopped by a rate switch for the whole of a reset.
  always_ff @(posedge adp_clk) begin
    sample_request <= !rst_n_adp || (sample_request && !sample_ack);
    adp_request    <= !adp_rst_n_adp || (adp_request && !adp_ack);
    adp_srst_n     <= adp_rst_n_adp;
    mux_reset_adp  <= !rst_n_adp && !adp_rst_n_adp;
  end

  assign adp_cause = !adp_rst_n_adp || adp_request || sample_request;

  always_ff @(posedge adp_clk) begin
    if (adp_cause) begin
      adp_overlap <= '0;
    end else if (smp_clear_adp && adp_overlap < OVERLAP) begin
      adp_overlap <= adp_overlap + 5'd1;
    end
  end

  always_ff @(posedge adp_clk) begin
    adp_clear <= adp_cause || (adp_clear && smp_clear_adp && adp_overlap < OVERLAP);
  end

  // SAMPLE DOMAIN
  logic [4:0] hold_count;
  logic       smp_rst_n_next;
  logic       smp_cause;
  logic [4:0] lane_overlap;

  hawfinch_sync #(.WIDTH(4)) u_lane_sync (
    .clk (lane_clk),
    .d   ({sample_request, adp_request, adp_clear, mute}),
    .q   ({sample_request_lane, adp_request_lane, adp_clear_lane, mute_lane})
  );

  assign smp_rst_n_next = !sample_request_lane && (smp_rst_n || hold_count == 5'd31);
  assign smp_cause      = !smp_rst_n_next || adp_request_lane;

  always_ff @(posedge lane_clk) begin
    if (sample_request_lane) begin
      hold_count <= '0;
    end else if (!smp_rst_n) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (smp_cause) begin
      lane_overlap <= '0;
    end else if (adp_clear_lane && lane_overlap < OVERLAP) begin
      lane_overlap <= lane_overlap + 5'd1;
    end
  end

  // The answers are taken from smp_clear a cycle after it rises, so the
  // adaptation side never sees an answer before it sees the clear.
  always_ff @(posedge lane_clk) begin
    smp_rst_n   <= smp_rst_n_next;
    smp_clear   <= smp_cause || (smp_clear && adp_clear_lane && lane_overlap < OVERLAP);
    sample_seen <= sample_request_lane && smp_clear;
    adp_seen    <= adp_request_lane && smp_clear;
  end

  // CLOCK MUX POWER-UP RESET
  logic rst_n_a;
  logic adp_rst_n_a;
  logic rst_n_b;
  logic adp_rst_n_b;

  hawfinch_sync #(.WIDTH(2)) u_a_reset_sync (
    .clk (clk_a),
    .d   ({rst_n, adp_rst_n}),
    .q   ({rst_n_a, adp_rst_n_a})
  );

  hawfinch_sync #(.WIDTH(2)) u_b_reset_sync (
    .clk (clk_b),
    .d   ({rst_n, adp_rst_n}),
    .q   ({rst_n_b, adp_rst_n_b})
  );

  always_ff @(posedge clk_a) begin
    mux_reset_a <= !rst_n_a && !adp_rst_n_a;
  end

  always_ff @(posedge clk_b) begin
    mux_reset_b <= !rst_n_b && !adp_rst_n_b;
  end

endmodule
