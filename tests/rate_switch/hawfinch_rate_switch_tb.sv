`timescale 1ns / 1fs

module hawfinch_rate_switch_tb;

  import hawfinch_tb_pkg::*;

  localparam real RESET_NS = 21.701;      // 16 clk_b periods
  localparam int SWITCHES = 20;
  localparam int RELOCK_LIMIT = 64;

  // CLOCKS
  logic clk_a;
  logic clk_b;
  logic clk_adp;
  logic scan_clk;

  // clk_b and clk_adp run slow by 500 and 300 ppm, so their edges slide past those of clk_a by
  // 0.68 and 0.38 ps a cycle and meet them at every offset in the run. Slow, never fast, so that
  // no path timed at the nominal periods loses slack.
  hawfinch_tb_clocks #(
    .PPM_B(500.0),
    .PPM_ADP(300.0)
  ) u_clocks (
    .clk_a,
    .clk_b,
    .clk_adp,
    .scan_clk
  );

  // DESIGN
  logic rst_n = 0;
  logic adp_rst_n = 0;
  logic rate_sel = 0;
  logic mute = 0;
  logic [31:0] cfr_data [LANES];
  logic cfr_valid [LANES];
  logic cfr0_cfg = 0;
  wire [31:0] dac_data [LANES];
  wire dac_valid [LANES];
  wire [31:0] sts_data;
  wire sts_valid;
  wire rate_ack;
  wire [22:0] scan_out;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      cfr_data[lane] = '0;
      cfr_valid[lane] = 0;
    end

  hawfinch dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_adp(clk_adp),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .adp_rst_n(adp_rst_n),
    .rate_sel(rate_sel),
    .mute(mute),
    .rate_ack(rate_ack),
    .cfr0_data(cfr_data[0]),
    .cfr1_data(cfr_data[1]),
    .cfr2_data(cfr_data[2]),
    .cfr3_data(cfr_data[3]),
    .cfr0_valid(cfr_valid[0]),
    .cfr1_valid(cfr_valid[1]),
    .cfr2_valid(cfr_valid[2]),
    .cfr3_valid(cfr_valid[3]),
    .cfr0_cfg(cfr0_cfg),
    .dac0_data(dac_data[0]),
    .dac1_data(dac_data[1]),
    .dac2_data(dac_data[2]),
    .dac3_data(dac_data[3]),
    .dac0_valid(dac_valid[0]),
    .dac1_valid(dac_valid[1]),
    .dac2_valid(dac_valid[2]),
    .dac3_valid(dac_valid[3]),
    .obs_data(32'h0),
    .obs_valid(1'b0),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .sts_ready(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(23'h0),
    .scan_out(scan_out)
  );

  // The lane clock as lane 0 receives it, after the mux and the tree.
  wire lane_clock = dut.u_lane0.clk;

  hawfinch_model model;
  int cycle = -1;
  int relock_worst = 0;
  int switches_done = 0;
  bit rst_high_seen = 0;
  int release_cycle = -1;
  logic [31:0] cfg_queue [$];
  logic [23:0] bench_table [LANES][TAPS][16];

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // PULSE WIDTHS
  // The mux's output at the root of the tree, every lane's clock pin, one top lane-clock register
  // and one capture memory's write clock. The root, register and memory pins are named apart for
  // the RTL and the netlist.
  wire root_clock;
  wire register_clock;
  wire capture_clock;

  hawfinch_watched_pins u_pins (
    .root_clock,
    .register_clock,
    .capture_clock
  );

  localparam int WATCHED = 7;
  localparam string WATCHED_PIN [WATCHED] = '{"u_lane_clock_select.u_select/Y", "u_lane0/clk", "u_lane1/clk",
                                              "u_lane2/clk", "u_lane3/clk", "u_exchange.link_03_valid/CLK",
                                              "u_capture.buffer[0].u_memory/wclk"};
  wire [WATCHED-1:0] watched_clock = {capture_clock, register_clock, dut.u_lane3.clk, dut.u_lane2.clk,
                                      dut.u_lane1.clk, dut.u_lane0.clk, root_clock};
  bit pulses_judged = 0;
  bit pulses_steady = 1;
  bit pulses_done = 0;

  for (genvar pin = 0; pin < WATCHED; pin++) begin : g_watch
    hawfinch_pulse_monitor #(.PIN(WATCHED_PIN[pin])) u_monitor (
      .clock(watched_clock[pin]),
      .judged(pulses_judged),
      .steady(pulses_steady),
      .done(pulses_done)
    );
  end

  // EDGE OFFSETS
  // The closest that an edge of clk_b came to one of clk_a, either way and of either direction.
  longint edge_a_fs = -1;
  longint edge_b_fs = -1;
  longint closest_edges_fs = 64'h7fff_ffff_ffff_ffff;
  int near_edges = 0;                   // pairs under 1 ps apart

  function automatic void edge_pair(longint earlier_fs, longint later_fs);
    if (earlier_fs < 0)
      return;
    if (later_fs - earlier_fs < closest_edges_fs)
      closest_edges_fs = later_fs - earlier_fs;
    if (later_fs - earlier_fs < 1000)
      near_edges++;
  endfunction

  always @(clk_a)
    if (pulses_judged) begin
      edge_a_fs = g_watch[0].u_monitor.now_fs();
      edge_pair(edge_b_fs, edge_a_fs);
    end

  always @(clk_b)
    if (pulses_judged) begin
      edge_b_fs = g_watch[0].u_monitor.now_fs();
      edge_pair(edge_a_fs, edge_b_fs);
    end

  // OUTPUT SAMPLES
  // The outputs are taken as the DAC interface's registers take them, at the next rising edge of
  // the lane clock, so that a routed output may settle anywhere within its budget. Sampled at the
  // falling edge, the dac outputs of a layout with more hold delay on them were read a cycle late.
  logic [31:0] sampled_data [LANES];
  bit sampled_valid [LANES];

  always @(posedge lane_clock)
    for (int lane = 0; lane < LANES; lane++) begin
      sampled_data[lane] = dac_data[lane];
      sampled_valid[lane] = dac_valid[lane];
    end

  // LANE CYCLE
  // The bench follows the lane clock itself, so every sample keeps its cycle index through a
  // switch and the model judges the latency across it. The outputs taken at the rising edge that
  // began this cycle belong to the cycle before.
  event cycle_done;

  always begin : lane_cycle
    logic [31:0] out_data [LANES];
    bit out_valid [LANES];
    logic [31:0] data [LANES];
    bit valid [LANES];
    bit cfg;
    int i;
    int q;
    @(negedge lane_clock);
    cfg = 0;
    cycle++;
    if (rst_n && !rst_high_seen) begin
      rst_high_seen = 1;
      release_cycle = cycle;
    end
    if (!rst_n)
      rst_high_seen = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      out_data[lane] = sampled_data[lane];
      out_valid[lane] = sampled_valid[lane];
    end
    if (cycle > 0)
      model.check(cycle - 1, out_data, out_valid);
    for (int lane = 0; lane < LANES; lane++) begin
      i = $urandom_range(40000);
      q = $urandom_range(40000);
      data[lane] = {16'(i - 20000), 16'(q - 20000)};
      valid[lane] = 1;
    end
    if (cfg_queue.size() > 0) begin
      data[0] = cfg_queue.pop_front();
      cfg = 1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      cfr_data[lane] = data[lane];
      cfr_valid[lane] = valid[lane];
    end
    cfr0_cfg = cfg;
    model.record(cycle, data, valid, cfg, mute, 1'b0);
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(int count);
    repeat (count)
      tick();
  endtask

  task automatic send(logic [31:0] words [$]);
    foreach (words[index])
      cfg_queue.push_back(words[index]);
    while (cfg_queue.size() > 0)
      tick();
  endtask

  task automatic load_tables();
    for (int lane = 0; lane < LANES; lane++)
      for (int tap = 0; tap < TAPS; tap++)
        for (int half = 0; half < 2; half++) begin
          logic [31:0] words [$];
          words.push_back(header(OP_WRITE_TABLE, 8, 24'(lane | tap << 2 | half << 4)));
          for (int k = 0; k < 8; k++) begin
            int entry = 8 * half + k;
            int i = (tap == 0) ? 1024 + (lane + 1) * 4 * entry + $urandom_range(40) - 20 : $urandom_range(60) - 30;
            int q = (tap == 0) ? (lane - 2) * 3 * entry : $urandom_range(60) - 30;
            words.push_back({8'h0, 12'(i), 12'(q)});
          end
          send(words);
        end
    send('{header(OP_APPLY_TABLES, 0, 24'h0)});
  endtask

  task automatic load_set(int number);
    logic [31:0] words [$];
    words.push_back(header(OP_WRITE_SET, 8, 24'(number)));
    for (int k = 0; k < 8; k++) begin
      int i = $urandom_range(9000) - 4500;
      int q = $urandom_range(9000) - 4500;
      words.push_back({16'(i), 16'(q)});
    end
    send(words);
    ticks(4);
    send('{header(OP_SELECT_SET, 0, 24'(number))});
  endtask

  // RESETS
  task automatic sample_reset(bit during_switch, bit target);
    model.begin_reset(cycle + 1, 0);
    tick();
    rst_n = 0;
    fork
      begin
        #(RESET_NS);
        rst_n = 1;
      end
    join_none
    if (during_switch) begin
      mute = 1;
      rate_sel = target;
    end
    while (!rst_high_seen || release_cycle <= model.reset_fall) begin
      tick();
      if (rate_ack === target)
        mute = 0;
    end
    model.release_reset(release_cycle, 32, 48, -1);
    for (int count = 0; count < 200 && model.reset_waiting; count++) begin
      tick();
      if (rate_ack === target)
        mute = 0;
    end
    if (model.reset_waiting)
      fail($sformatf("cycle %0d: no valid output after the sample reset", cycle));
    if (during_switch && rate_ack !== target)
      fail($sformatf("cycle %0d: switch across rst_n did not complete (rate_ack %b)", cycle, rate_ack));
    mute = 0;
  endtask

  // SOURCE OF EACH CYCLE
  // A lane-clock pulse from clk_a is high for 452 ps and one from clk_b for 678 ps, so the width
  // of the pulse that ends a bench cycle names the source whose edge began it.
  realtime lane_rise = 0;

  always @(posedge lane_clock)
    lane_rise = $realtime;

  function automatic bit cycle_from_b();
    return $realtime - lane_rise > 0.565;
  endfunction

  // SWITCH
  // The relock is counted in lane clocks from the first edge of the new source to the first edge
  // from which every output is valid and equal to the model's, and from the cycle in which
  // rate_sel moved. The bench unmutes once rate_ack names the new source, as a host does. Every
  // cycle after the relock, up to 64 lane clocks after the first new edge, must stay correct.
  int relock_least = 1 << 30;
  int relock_select_least = 1 << 30;
  int relock_select_worst = 0;

  task automatic switch_rate(bit target);
    int select_cycle;
    int first_edge = -1;
    int acknowledged = -1;
    int locked = -1;
    mute = 1;
    ticks(8);
    pulses_steady = 0;
    rate_sel = target;
    select_cycle = cycle;
    for (int count = 0; count < 400; count++) begin
      tick();
      if (first_edge < 0 && cycle_from_b() == target)
        first_edge = cycle;
      if (rate_ack === target) begin
        acknowledged = cycle;
        break;
      end
    end
    if (acknowledged < 0) begin
      fail($sformatf("cycle %0d: rate_ack stays %b after rate_sel went to %0d", cycle, rate_ack, target));
      return;
    end
    mute = 0;
    for (int count = 0; count < 2 * RELOCK_LIMIT; count++) begin
      tick();
      if (first_edge < 0) begin
        if (cycle_from_b() == target)
          first_edge = cycle;
        else
          continue;
      end
      if (model.verified) begin
        if (locked < 0)
          locked = model.judged_cycle;
      end else if (locked >= 0) begin
        fail($sformatf("cycle %0d: output not valid and correct on every path after the relock in cycle %0d (switch to %s)",
                       model.judged_cycle, locked, target ? "B" : "A"));
        locked = -1;
      end
      if (model.judged_cycle >= first_edge + RELOCK_LIMIT)
        break;
    end
    if (first_edge < 0) begin
      fail($sformatf("cycle %0d: no lane-clock edge from %s after the switch", cycle, target ? "clk_b" : "clk_a"));
      return;
    end
    if (locked < 0) begin
      fail($sformatf("cycle %0d: fixed latency not back within %0d lane clocks of the first edge of %s (cycle %0d)",
                     cycle, RELOCK_LIMIT, target ? "clk_b" : "clk_a", first_edge));
      return;
    end
    relock_least = (locked - first_edge < relock_least) ? locked - first_edge : relock_least;
    relock_worst = (locked - first_edge > relock_worst) ? locked - first_edge : relock_worst;
    relock_select_least = (locked - select_cycle < relock_select_least) ? locked - select_cycle : relock_select_least;
    relock_select_worst = (locked - select_cycle > relock_select_worst) ? locked - select_cycle : relock_select_worst;
    switches_done++;
  endtask

  real watchdog_ns = 60000.0;

  initial begin
    model = new();
    model.reports_optional = 1;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL cycle %0d: watchdog after %0.0f ns", cycle, watchdog_ns);
        $finish;
      end
    join_none

    // power-up; pulses are judged from the release on
    model.begin_reset(0, 1);
    #(RESET_NS + 8.0);
    rst_n = 1;
    adp_rst_n = 1;
    pulses_judged = 1;
    $display("FIGURE judged_from_fs %0d", g_watch[0].u_monitor.now_fs());
    tick();
    model.release_reset(release_cycle, 32, 56, -1);
    for (int count = 0; count < 120 && model.reset_waiting; count++)
      tick();
    if (model.reset_waiting)
      fail($sformatf("cycle %0d: no valid output after power-up", cycle));

    load_tables();
    load_set(9);
    ticks(40);

    for (int round = 0; round < SWITCHES; round++) begin
      switch_rate(1);
      ticks(30 + $urandom_range(40));
      if (round == 7) begin
        sample_reset(0, 1);
        load_tables();
        load_set(9);
        ticks(20);
      end
      switch_rate(0);
      ticks(30 + $urandom_range(40));
    end

    // rst_n alone in the middle of a switch: the switch completes
    sample_reset(1, 1);
    ticks(40);
    sample_reset(1, 0);
    ticks(40);

    $display("FIGURE relock_clocks %0d", relock_worst);
    $display("FIGURE relock_least_clocks %0d", relock_least);
    $display("FIGURE relock_from_select_clocks %0d", relock_select_worst);
    $display("FIGURE relock_from_select_least_clocks %0d", relock_select_least);
    pulses_done = 1;
    #0.001;
    model.failures += g_watch[0].u_monitor.failures + g_watch[1].u_monitor.failures + g_watch[2].u_monitor.failures
                    + g_watch[3].u_monitor.failures + g_watch[4].u_monitor.failures + g_watch[5].u_monitor.failures
                    + g_watch[6].u_monitor.failures;
    $display("FIGURE closest_edges_fs %0d", closest_edges_fs);
    $display("FIGURE near_edges %0d", near_edges);
    $display("FIGURE switches %0d", switches_done);
    if (switches_done != 2 * SWITCHES)
      fail($sformatf("%0d switches done, expected %0d", switches_done, 2 * SWITCHES));
    if (model.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in the rate-switch test", model.failures);
    $finish;
  end

endmodule
