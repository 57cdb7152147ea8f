// Rate switches through the clock mux with free-running, unrelated clocks.
module clock_mux_tb;

  localparam realtime HALF_A   = 452.1;
  localparam realtime HALF_B   = 678.15;
  localparam realtime HALF_ADP = 625.0;
  localparam realtime MIN_HIGH = 452.0;
  localparam realtime RESET_LENGTH = 16 * 2 * HALF_B;
  localparam int      SWITCHES = 40;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_adp = 1'b0;
  logic rst_n = 1'b0;
  logic adp_rst_n = 1'b0;
  logic rate_sel = 1'b0;
  logic mute = 1'b0;
  logic test_mode = 1'b0;

  logic lane_clk;
  logic adp_clk;
  logic gated_clk;
  logic rate_ack;
  logic rate_lane;
  logic smp_rst_n;
  logic smp_clear;
  logic mute_lane;
  logic adp_srst_n;
  logic adp_clear;
  logic mux_reset_a;
  logic mux_reset_b;
  logic mux_reset_adp;

  int errors = 0;

  // source edge times, stamped just before each edge
  realtime a_rise = -1.0;
  realtime a_fall = -1.0;
  realtime b_rise = -1.0;
  realtime b_fall = -1.0;

  // CLOCKS
  // Each low phase gets a few picoseconds of random stretch, so the sources
  // drift against each other from run to run.
  initial begin
    #($urandom_range(900));
    forever begin
      a_rise = $realtime;
      clk_a = 1'b1;
      #(HALF_A);
      a_fall = $realtime;
      clk_a = 1'b0;
      #(HALF_A + $urandom_range(5));
    end
  end

  initial begin
    #($urandom_range(1300));
    forever begin
      b_rise = $realtime;
      clk_b = 1'b1;
      #(HALF_B);
      b_fall = $realtime;
      clk_b = 1'b0;
      #(HALF_B + $urandom_range(5));
    end
  end

  initial begin
    #($urandom_range(1200));
    forever begin
      clk_adp = 1'b1;
      #(HALF_ADP);
      clk_adp = 1'b0;
      #(HALF_ADP + $urandom_range(5));
    end
  end

  // DESIGN
  hawfinch_clock_select u_lane_select (
    .functional_clk (gated_clk),
    .test_clk       (1'b0),
    .select_test    (test_mode),
    .clk_out        (lane_clk)
  );

  hawfinch_clock_select u_adp_select (
    .functional_clk (clk_adp),
    .test_clk       (1'b0),
    .select_test    (test_mode),
    .clk_out        (adp_clk)
  );

  hawfinch_reset_control u_reset_control (
    .lane_clk      (lane_clk),
    .adp_clk       (adp_clk),
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .rst_n         (rst_n),
    .adp_rst_n     (adp_rst_n),
    .mute          (mute),
    .smp_rst_n     (smp_rst_n),
    .smp_clear     (smp_clear),
    .mute_lane     (mute_lane),
    .adp_srst_n    (adp_srst_n),
    .adp_clear     (adp_clear),
    .mux_reset_a   (mux_reset_a),
    .mux_reset_b   (mux_reset_b),
    .mux_reset_adp (mux_reset_adp)
  );

  hawfinch_clock_mux u_clock_mux (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .adp_clk   (adp_clk),
    .lane_clk  (lane_clk),
    .reset_a   (mux_reset_a),
    .reset_b   (mux_reset_b),
    .reset_adp (mux_reset_adp),
    .rate_sel  (rate_sel),
    .mute      (mute),
    .gated_clk (gated_clk),
    .rate_ack  (rate_ack),
    .rate_lane (rate_lane)
  );

  // LANE CLOCK MONITOR
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime longest_low = 0;
  realtime shortest_high = 1.0e9;
  realtime longest_high = 0;
  bit      monitor_on = 1'b0;

  always @(posedge lane_clk) begin
    if (monitor_on) begin
      if ($realtime - last_fall < MIN_HIGH) begin
        $display("ERROR %0t: lane clock low for %0.1f ps", $realtime, $realtime - last_fall);
        errors++;
      end
      if ($realtime - last_fall > longest_low) begin
        longest_low = $realtime - last_fall;
      end
    end
    last_rise = $realtime;
  end

  always @(negedge lane_clk) begin
    if (monitor_on) begin
      if ($realtime - last_rise < MIN_HIGH) begin
        $display("ERROR %0t: lane clock high for %0.1f ps", $realtime, $realtime - last_rise);
        errors++;
      end
      if ($realtime - last_rise < shortest_high) begin
        shortest_high = $realtime - last_rise;
      end
      if ($realtime - last_rise > longest_high) begin
        longest_high = $realtime - last_rise;
      end
    end
    last_fall = $realtime;
  end

  // Judged once the power-up reset has held the B gate closed, as seen on
  // the A side, for four clk_adp cycles. Before that the start state may open
  // both gates.
  int reset_hold = 0;

  always @(posedge clk_adp) begin
    if (mux_reset_a === 1'b1 && mux_reset_b === 1'b1 && u_clock_mux.enable_b === 1'b0
        && u_clock_mux.enable_b_a === 1'b0) begin
      reset_hold <= reset_hold + 1;
    end else begin
      reset_hold <= 0;
    end
    if (reset_hold >= 4) begin
      monitor_on <= 1'b1;
    end
  end

  always @(posedge u_clock_mux.enable_a or posedge u_clock_mux.enable_b) begin
    if (monitor_on && u_clock_mux.enable_a && u_clock_mux.enable_b) begin
      $display("ERROR %0t: both gate enables high", $realtime);
      errors++;
    end
  end

  // WHOLE PULSES FROM A RANDOM START
  // Every lane-clock pulse must rise with an edge of one source and fall with the next edge of
  // the same source. This holds from 4.5 clk_b periods after both resets are asserted with the
  // clocks running. Both resets are low from time 0, so the window opens 4.5 periods after the
  // first rising edge of clk_b.
  localparam realtime WHOLE_FROM = 4.5 * 2 * HALF_B;

  realtime b_first = -1.0;
  bit      whole_on = 1'b0;
  bit      pulse_from_a;                // both when the two sources rose together
  bit      pulse_from_b;
  int      whole_pulses = 0;
  bit      start_both_open;

  always @(posedge clk_b) begin
    if (b_first < 0.0) begin
      b_first = $realtime;
      start_both_open = u_clock_mux.enable_a === 1'b1 && u_clock_mux.enable_b === 1'b1;
    end
  end

  always @(posedge lane_clk) begin
    if (!whole_on && b_first >= 0.0 && $realtime >= b_first + WHOLE_FROM) begin
      whole_on = 1'b1;
    end
    if (whole_on) begin
      if (a_rise != $realtime && b_rise != $realtime) begin
        $display("ERROR %0t: lane clock rose with no source edge", $realtime);
        errors++;
      end
      pulse_from_a = a_rise == $realtime;
      pulse_from_b = b_rise == $realtime;
    end
  end

  always @(negedge lane_clk) begin
    if (whole_on) begin
      if (!(pulse_from_a && a_fall == $realtime) && !(pulse_from_b && b_fall == $realtime)) begin
        $display("ERROR %0t: lane clock pulse from clk_%s ended %0.1f ps after it rose, not with its source",
                 $realtime, pulse_from_b ? "b" : "a", $realtime - (pulse_from_b ? b_rise : a_rise));
        errors++;
      end
      whole_pulses++;
    end
  end

  // B GATE
  // rate_lane takes enable_b at the falling edge of clk_b, as the B gate's
  // latch does, so it names the source of the next lane-clock edge only while
  // the gate passes a clk_b edge just when enable_b was high before it.
  // enable_b is read here before the edge's own update lands.
  int b_edges = 0;

  always @(posedge u_clock_mux.gated_b) begin
    if (monitor_on) begin
      if (u_clock_mux.enable_b !== 1'b1) begin
        $display("ERROR %0t: the B gate passed a clk_b edge with enable_b at %b before it", $realtime,
                 u_clock_mux.enable_b);
        errors++;
      end
      b_edges++;
    end
  end

  // RATE AT THE LANE EDGE
  // rate_lane feeds lane-clock registers with no synchronizer, so at every lane-clock edge it must
  // name the gate that passed the edge (1 for B) and stay steady around the edge. Around an edge
  // from clk_b the window covers the lane clock's insertion delay behind the gate (about 500 ps)
  // on the hold side. Around an edge from clk_a, where rate_lane crosses from clk_b with no hold
  // check, it is wider than a clk_a period.
  localparam realtime STEADY_A = 1000.0;
  localparam realtime STEADY_B = 600.0;

  bit      rate_judged = 1'b0;
  realtime rate_changed = -1.0e9;
  realtime lane_edge = -1.0e9;
  bit      lane_edge_b = 1'b0;
  realtime closest[2] = '{1.0e9, 1.0e9};
  int      rate_edges = 0;

  always @(rate_lane) begin
    if (rate_judged) begin
      if ($realtime - lane_edge < (lane_edge_b ? STEADY_B : STEADY_A)) begin
        $display("ERROR %0t: rate_lane changed to %b %0.1f ps after a lane-clock edge from clk_%s", $realtime,
                 rate_lane, $realtime - lane_edge, lane_edge_b ? "b" : "a");
        errors++;
      end
      if ($realtime - lane_edge < closest[lane_edge_b]) begin
        closest[lane_edge_b] = $realtime - lane_edge;
      end
    end
    rate_changed = $realtime;
  end

  always @(posedge lane_clk) begin
    lane_edge = $realtime;
    lane_edge_b = u_clock_mux.gated_b;
    if (rate_judged) begin
      if (u_clock_mux.gated_a === u_clock_mux.gated_b) begin
        $display("ERROR %0t: lane-clock edge from both gates or neither", $realtime);
        errors++;
      end else if (rate_lane !== lane_edge_b) begin
        $display("ERROR %0t: rate_lane %b at a lane-clock edge from clk_%s", $realtime, rate_lane,
                 lane_edge_b ? "b" : "a");
        errors++;
      end
      if ($realtime - rate_changed < (lane_edge_b ? STEADY_B : STEADY_A)) begin
        $display("ERROR %0t: rate_lane changed %0.1f ps before a lane-clock edge from clk_%s", $realtime,
                 $realtime - rate_changed, lane_edge_b ? "b" : "a");
        errors++;
      end
      if ($realtime - rate_changed < closest[lane_edge_b]) begin
        closest[lane_edge_b] = $realtime - rate_changed;
      end
      rate_edges++;
    end
  end

  // SEQUENCE
  task automatic wait_rate(input logic rate);
    realtime start;
    start = $realtime;
    while (rate_ack !== rate && $realtime - start < 400000) begin
      @(posedge adp_clk);
    end
    if (rate_ack !== rate) begin
      $display("ERROR %0t: rate_ack stuck at %b", $realtime, rate_ack);
      errors++;
    end
  endtask

  task automatic expect_running(input string where);
    realtime start;
    int edges;
    start = $realtime;
    edges = 0;
    while (edges < 64 && $realtime - start < 200000) begin
      @(posedge lane_clk or posedge clk_adp);
      if (lane_clk) begin
        edges++;
      end
    end
    if (edges < 64) begin
      $display("ERROR %0t: lane clock stopped (%s)", $realtime, where);
      errors++;
    end
  endtask

  int      switch_count[2];
  int      mute_drops = 0;
  int      reset_hits = 0;
  bit      saw_sample_reset;

  initial begin
    #(RESET_LENGTH + $urandom_range(20000));
    rst_n = 1'b1;
    #($urandom_range(3000));
    adp_rst_n = 1'b1;
    wait_rate(1'b0);
    expect_running("power-up");
    wait (smp_rst_n === 1'b1);
    if (!monitor_on) begin
      $display("ERROR: power-up reset never closed the B gate");
      errors++;
    end
    longest_low = 0;
    rate_judged = 1'b1;

    for (int i = 0; i < SWITCHES; i++) begin
      logic next_rate;
      int   variant;
      next_rate = !rate_sel;
      variant = i % 4;
      #($urandom_range(40000));
      mute = 1'b1;
      #($urandom_range(5000));
      rate_sel = next_rate;
      wait (u_clock_mux.target === next_rate);
      if (variant == 1) begin
        // mute falls while the switch is under way
        #($urandom_range(6000));
        mute = 1'b0;
        mute_drops++;
      end else if (variant == 2) begin
        // rst_n alone at its minimum length during the break
        #($urandom_range(4000));
        rst_n = 1'b0;
        saw_sample_reset = 1'b0;
        fork
          begin
            #(RESET_LENGTH);
            rst_n = 1'b1;
          end
          begin
            wait (smp_rst_n === 1'b0);
            saw_sample_reset = 1'b1;
          end
        join_any
        wait (rst_n === 1'b1);
        reset_hits++;
      end
      wait_rate(next_rate);
      if (variant == 2) begin
        wait (smp_rst_n === 1'b0 || saw_sample_reset);
        wait (smp_rst_n === 1'b1);
      end
      expect_running("after switch");
      if (rate_lane !== next_rate) begin
        $display("ERROR %0t: rate_lane %b after switch to %b", $realtime, rate_lane, next_rate);
        errors++;
      end
      mute = 1'b0;
      switch_count[next_rate]++;
    end

    expect_running("end");
    $display("switches to A %0d, to B %0d, mute drops %0d, resets %0d", switch_count[0], switch_count[1], mute_drops, reset_hits);
    $display("lane clock high %0.1f to %0.1f ps, longest break in a switch %0.1f ps (%0.2f clk_b periods)",
             shortest_high, longest_high, longest_low, longest_low / (2 * HALF_B));
    $display("B gate edges judged against enable_b %0d", b_edges);
    $display("rate_lane judged at %0d lane-clock edges, nearest change %0.1f ps from an edge from clk_a, %0.1f ps from clk_b",
             rate_edges, closest[0], closest[1]);
    $display("whole pulses judged %0d from %0.1f ps, start with both gates open %0d", whole_pulses,
             b_first + WHOLE_FROM, start_both_open);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(60000000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
