`timescale 1ns / 1ps

module hawfinch_reset_x_tb;

  localparam real RESET_NS = 21.701;      // 16 clk_b periods, the minimum for both resets
  localparam real WATCH_NS = 1000.0;
  localparam int OUTPUTS = 6;

  // CLOCKS
  logic clk_a;
  logic clk_b;
  logic clk_adp;
  logic scan_clk;

  hawfinch_tb_clocks u_clocks (
    .clk_a,
    .clk_b,
    .clk_adp,
    .scan_clk
  );

  // DESIGN
  // Every input is known from time 0. The state is not: registers and memories start at X.
  logic        rst_n = 0;
  logic        adp_rst_n = 0;
  logic [31:0] cfr_data [4] = '{default: '0};
  logic        cfr_valid = 0;
  logic [31:0] obs_data = '0;
  logic        obs_valid = 0;
  wire  [31:0] dac_data [4];
  wire         dac_valid [4];
  wire  [31:0] sts_data;
  wire         sts_valid;
  wire         rate_ack;
  wire  [22:0] scan_out;

  hawfinch dut (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .clk_adp    (clk_adp),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .adp_rst_n  (adp_rst_n),
    .rate_sel   (1'b0),
    .mute       (1'b0),
    .rate_ack   (rate_ack),
    .cfr0_data  (cfr_data[0]),
    .cfr1_data  (cfr_data[1]),
    .cfr2_data  (cfr_data[2]),
    .cfr3_data  (cfr_data[3]),
    .cfr0_valid (cfr_valid),
    .cfr1_valid (cfr_valid),
    .cfr2_valid (cfr_valid),
    .cfr3_valid (cfr_valid),
    .cfr0_cfg   (1'b0),
    .dac0_data  (dac_data[0]),
    .dac1_data  (dac_data[1]),
    .dac2_data  (dac_data[2]),
    .dac3_data  (dac_data[3]),
    .dac0_valid (dac_valid[0]),
    .dac1_valid (dac_valid[1]),
    .dac2_valid (dac_valid[2]),
    .dac3_valid (dac_valid[3]),
    .obs_data   (obs_data),
    .obs_valid  (obs_valid),
    .sts_data   (sts_data),
    .sts_valid  (sts_valid),
    .sts_ready  (1'b1),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (23'h0),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUTS
  wire [OUTPUTS-1:0] control = {rate_ack, sts_valid, dac_valid[3], dac_valid[2], dac_valid[1], dac_valid[0]};
  string names [OUTPUTS] = '{"dac0_valid", "dac1_valid", "dac2_valid", "dac3_valid", "sts_valid", "rate_ack"};

  bit watching = 0;
  logic [OUTPUTS-1:0] previous;
  int changes [OUTPUTS] = '{default: 0};
  realtime first_unknown [OUTPUTS] = '{default: -1.0};
  logic unknown_value [OUTPUTS];

  realtime known_since [OUTPUTS] = '{default: -1.0};

  // Any step to X or Z while watched fails, not only a value seen at a clock edge.
  always @(control) begin
    for (int index = 0; index < OUTPUTS; index++)
      if (control[index] !== 1'b0 && control[index] !== 1'b1)
        known_since[index] = -1.0;
      else if (known_since[index] < 0.0)
        known_since[index] = $realtime;
    if (watching) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ((control[index] !== 1'b0 && control[index] !== 1'b1) && first_unknown[index] < 0.0) begin
          first_unknown[index] = $realtime;
          unknown_value[index] = control[index];
        end
        if (control[index] !== previous[index])
          changes[index]++;
      end
      previous = control;
    end
  end

  // VALUES
  // From the release, rate_ack and sts_valid must stay 0, since no switch is asked for and no
  // packet is sent. Every path must give valid 0 and data zero until the first sample taken after
  // the reset leaves, and valid 1 in every lane clock after that, since traffic runs on every path.
  // The sample domain leaves reset at the 34th lane-clock edge after the 3rd clk_adp edge after
  // the release, and the next sample taken reaches the port 14 lane clocks later, at edge 48.
  localparam int FIRST_VALID_EDGE = 48;

  int adp_edges = 0;
  int lane_edges = 0;
  int first_valid_edge [4] = '{default: -1};
  int value_failures = 0;

  always @(posedge clk_adp)
    if (watching)
      adp_edges++;

  always @(negedge clk_a)
    if (watching) begin
      if (rate_ack !== 1'b0 || sts_valid !== 1'b0) begin
        if (value_failures < 10)
          $display("FAIL  %0.3f ns: rate_ack %b sts_valid %b after the reset, expected 0 and 0", $realtime,
                   rate_ack, sts_valid);
        value_failures++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (first_valid_edge[lane] < 0 && dac_valid[lane] === 1'b1)
          first_valid_edge[lane] = lane_edges;
        if (first_valid_edge[lane] < 0 && (dac_valid[lane] !== 1'b0 || dac_data[lane] !== 32'h0)
            || first_valid_edge[lane] >= 0 && dac_valid[lane] !== 1'b1) begin
          if (value_failures < 10)
            $display("FAIL  %0.3f ns, lane-clock edge %0d: dac%0d_valid %b data %h", $realtime, lane_edges, lane,
                     dac_valid[lane], dac_data[lane]);
          value_failures++;
        end
      end
    end

  always @(posedge clk_a)
    if (watching && adp_edges >= 3)
      lane_edges++;

  // TRAFFIC
  // Samples run on every path from the end of the reset, as the crest-factor block sends them.
  always @(negedge clk_a)
    if (watching) begin
      for (int lane = 0; lane < 4; lane++)
        cfr_data[lane] = {16'($urandom_range(40000) - 20000), 16'($urandom_range(40000) - 20000)};
      cfr_valid = 1;
      obs_data = {16'($urandom_range(40000) - 20000), 16'($urandom_range(40000) - 20000)};
      obs_valid = 1;
    end

  initial begin
    int failures;
    realtime release_time;
    failures = 0;

    // RESET
    // Both resets together from time 0, with all clocks running and the mux left to come up in func_a.
    #(RESET_NS);
    rst_n = 1;
    adp_rst_n = 1;
    release_time = $realtime;
    previous = control;
    watching = 1;
    for (int index = 0; index < OUTPUTS; index++)
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        first_unknown[index] = $realtime;
        unknown_value[index] = control[index];
      end

    #(WATCH_NS);
    watching = 0;

    // VERDICT
    for (int lane = 0; lane < 4; lane++)
      if (first_valid_edge[lane] != FIRST_VALID_EDGE) begin
        failures++;
        $display("FAIL  dac%0d_valid: first high at lane-clock edge %0d after the 3rd clk_adp edge after the reset, expected %0d",
                 lane, first_valid_edge[lane], FIRST_VALID_EDGE);
      end
    $display("dac valid first high at lane-clock edge %0d after the 3rd clk_adp edge after the reset", first_valid_edge[0]);
    if (value_failures > 0) begin
      failures++;
      $display("FAIL  %0d wrong output values after the reset", value_failures);
    end
    for (int index = 0; index < OUTPUTS; index++)
      if (first_unknown[index] < 0.0) begin
        $display("%s: known from %0.3f ns and for %0.0f ns after the reset, %0d changes, %b at the end",
                 names[index], known_since[index], WATCH_NS, changes[index], control[index]);
      end else begin
        failures++;
        $display("FAIL  %s: %b at %0.3f ns, %0.3f ns after the reset", names[index], unknown_value[index],
                 first_unknown[index], first_unknown[index] - release_time);
      end
    if (failures == 0)
      $display("RESET X PASS (%0d control outputs, reset released at %0.3f ns)", OUTPUTS, release_time);
    else
      $display("RESET X FAIL (%0d failed items)", failures);
    $finish;
  end

endmodule
