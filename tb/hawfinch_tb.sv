`timescale 1ns / 1ps

module hawfinch_tb;

  import hawfinch_tb_pkg::*;

  localparam real RESET_NS = 21.701;      // 16 clk_b periods, the specification's minimum
  localparam int VECTOR_LINES = 8192;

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
  logic rst_n = 0;
  logic adp_rst_n = 0;
  logic rate_sel = 0;
  logic mute = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [22:0] scan_in = '0;
  wire [22:0] scan_out;
  logic [31:0] cfr_data [LANES];
  logic cfr_valid [LANES];
  logic cfr0_cfg = 0;
  wire [31:0] dac_data [LANES];
  wire dac_valid [LANES];
  logic [31:0] obs_data = '0;
  logic obs_valid = 0;
  wire [31:0] sts_data;
  wire sts_valid;
  logic sts_ready = 1;
  wire rate_ack;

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
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  hawfinch_model model;
  string test_name = "workload";
  bit trace = 0;                        // +trace prints status words and port changes
  bit trace_valid = 0;
  bit trace_rst = 0;
  bit trace_adp = 0;
  bit trace_mute = 0;
  int cycle = -1;
  bit bench_rate = 0;                   // source whose edges the bench drives on
  bit void_now = 0;
  int stimulus = 0;                     // 0 idle, 1 every sample valid, 2 a few invalid, 3 vector, 4 bins
  int sample_bin [LANES];               // table index of every sample of a lane, with stimulus 4
  int relock_worst = 0;
  bit rst_high_seen = 0;
  int release_cycle = -1;

  logic [31:0] cfg_queue [$];
  int cfg_gap [$];
  int last_cfg_cycle = -100;
  logic [31:0] cfg_at_word [$];
  int cfg_at_cycle [$];
  logic [31:0] adp_first_word = '0;   // sent in the first cycle after adp_rst_n rises
  bit adp_first_pending = 0;

  logic [23:0] bench_table [LANES][TAPS][16];
  logic [31:0] bench_set [8];

  // observation from a delayed compressing amplifier on one path
  int obs_path = 0;
  int obs_delay = 0;
  logic [31:0] dac_seen [LANES][256];
  logic [31:0] obs_sent [HISTORY];
  int obs_cycle [HISTORY];

  // engine as the bench rebuilds it, with one trial fit for each start of a capture
  localparam int START_EARLIEST = -16;  // lane clocks from the CAPTURE packet's end cycle
  localparam int START_LATEST = 40;
  hawfinch_engine_model engine;
  hawfinch_engine_model trials [$];

  // vectors
  logic [147:0] vector_input [VECTOR_LINES];
  logic [143:0] vector_expected [VECTOR_LINES];
  logic [31:0] vector_status [256];
  int vector_length = 0;
  int vector_start = -1;
  int vector_status_length = 0;
  logic [31:0] report_log [$];

  // workload figures
  int window_from = -1;
  int window_until = -1;
  int window_valid = 0;

  initial begin
    for (int slot = 0; slot < 256; slot++)
      for (int lane = 0; lane < LANES; lane++)
        dac_seen[lane][slot] = '0;
    for (int line = 0; line < VECTOR_LINES; line++) begin
      vector_input[line] = {4'hf, 144'h0};
      vector_expected[line] = '0;
    end
    for (int line = 0; line < 256; line++)
      vector_status[line] = 32'hffff_ffff;
    for (int slot = 0; slot < HISTORY; slot++)
      obs_cycle[slot] = -1;
  end

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // STIMULUS
  function automatic logic [31:0] random_sample();
    int pick = $urandom_range(99);
    logic [15:0] i;
    logic [15:0] q;
    if (pick < 3) begin
      i = $urandom_range(1) ? 16'h7fff : 16'h8000;
      q = $urandom_range(1) ? 16'h7fff : 16'h8000;
    end else if (pick < 25) begin
      i = 16'($urandom);
      q = 16'($urandom);
    end else begin
      int a = $urandom_range(24000);
      int b = $urandom_range(24000);
      i = 16'(a - 12000);
      q = 16'(b - 12000);
    end
    return {i, q};
  endfunction

  function automatic logic [31:0] sample_in_bin(int bin);
    logic [31:0] sample;
    do
      sample = $urandom;
    while (table_index(sample) != bin);
    return sample;
  endfunction

  function automatic logic [31:0] amplifier(logic [31:0] y);
    longint i = part16(y[31:16]);
    longint q = part16(y[15:0]);
    longint gain = 32768 - ((i * i + q * q) >>> 18);
    return {saturate16((i * gain) >>> 15), saturate16((q * gain) >>> 15)};
  endfunction

  // LANE-CLOCK EDGES OF A SWITCH
  // The ports do not show the lane clock, so test=rate finds its edges in a switch from the
  // outputs. Every rising edge of both sources, every change of the sample inputs and every
  // output that the bench saw are kept with their times.
  bit edges_on = 0;
  realtime rise_a [$];
  realtime rise_b [$];
  realtime rise_adp [$];
  realtime input_time [$];
  logic [127:0] input_data [$];
  logic [3:0] input_valid [$];
  realtime output_time [$];
  logic [127:0] output_data [$];
  logic [3:0] output_valid [$];

  always @(posedge clk_a)
    if (edges_on)
      rise_a.push_back($realtime);

  always @(posedge clk_b)
    if (edges_on)
      rise_b.push_back($realtime);

  always @(posedge clk_adp)
    if (edges_on)
      rise_adp.push_back($realtime);

  function automatic void note_inputs(logic [31:0] data [LANES], bit valid [LANES], bit cfg);
    logic [127:0] word;
    logic [3:0] flags;
    for (int lane = 0; lane < LANES; lane++) begin
      word[32 * lane +: 32] = data[lane];
      flags[lane] = valid[lane] && !(lane == 0 && cfg);
    end
    input_time.push_back($realtime);
    input_data.push_back(word);
    input_valid.push_back(flags);
  endfunction

  function automatic void note_outputs(logic [31:0] data [LANES], bit valid [LANES]);
    logic [127:0] word;
    logic [3:0] flags;
    for (int lane = 0; lane < LANES; lane++) begin
      word[32 * lane +: 32] = data[lane];
      flags[lane] = valid[lane];
    end
    output_time.push_back($realtime);
    output_data.push_back(word);
    output_valid.push_back(flags);
  endfunction

  // From rate_sel until the bench follows the new source, the new source's falling edges change
  // the inputs too, so that each rising edge of either source takes a sample of its own.
  bit extra_inputs = 0;
  bit extra_source = 0;

  task automatic drive_extra();
    logic [31:0] data [LANES];
    bit valid [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      data[lane] = random_sample();
      valid[lane] = 1;
      cfr_data[lane] = data[lane];
      cfr_valid[lane] = 1;
    end
    cfr0_cfg = 0;
    note_inputs(data, valid, 1'b0);
  endtask

  always @(negedge clk_a)
    if (extra_inputs && extra_source == 0)
      drive_extra();

  always @(negedge clk_b)
    if (extra_inputs && extra_source == 1)
      drive_extra();

  // One lane clock: judge the outputs of this cycle, then drive the inputs of this cycle.
  // The bench works on the falling edge of the source in use, away from the lane clock's
  // rising edge, which the design derives from the same source through gates.
  // Every test waits on this process through tick(), which keeps the lane cycle in one place.
  event cycle_done;

  always begin : lane_cycle
    logic [31:0] out_data [LANES];
    bit out_valid [LANES];
    logic [31:0] data [LANES];
    bit valid [LANES];
    bit cfg;
    logic [147:0] line;

    if (bench_rate)
      @(negedge clk_b);
    else
      @(negedge clk_a);
    cycle++;

    if (rst_n && !rst_high_seen) begin
      rst_high_seen = 1;
      release_cycle = cycle;
    end
    if (!rst_n)
      rst_high_seen = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      out_data[lane] = dac_data[lane];
      out_valid[lane] = dac_valid[lane];
      dac_seen[lane][cycle % 256] = dac_valid[lane] ? dac_data[lane] : 32'h0;
    end
    if (trace && (out_valid[1] != trace_valid || rst_n != trace_rst || adp_rst_n != trace_adp || mute != trace_mute))
      $display("cycle %0d: dac1_valid %0d rst_n %0d adp_rst_n %0d mute %0d rate_ack %0d",
               cycle, out_valid[1], rst_n, adp_rst_n, mute, rate_ack);
    if (edges_on)
      note_outputs(out_data, out_valid);
    trace_valid = out_valid[1];
    trace_rst = rst_n;
    trace_adp = adp_rst_n;
    trace_mute = mute;
    model.check(cycle, out_data, out_valid);
    if (vector_start >= 0 && cycle >= vector_start && cycle < vector_start + vector_length)
      compare_vector(cycle - vector_start, out_data, out_valid);
    if (window_from >= 0 && cycle >= window_from + LATENCY && cycle < window_until + LATENCY)
      for (int lane = 0; lane < LANES; lane++)
        window_valid += out_valid[lane];

    // observation
    obs_data = amplifier(dac_seen[obs_path][(cycle - obs_delay + 256) % 256]);
    obs_valid = 1;
    obs_sent[cycle % HISTORY] = obs_data;
    obs_cycle[cycle % HISTORY] = cycle;

    // samples
    cfg = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      data[lane] = '0;
      valid[lane] = 0;
      case (stimulus)
        1: begin
          data[lane] = random_sample();
          valid[lane] = 1;
        end
        2: begin
          data[lane] = random_sample();
          valid[lane] = $urandom_range(99) >= 5;
        end
        4: begin
          data[lane] = sample_in_bin(sample_bin[lane]);
          valid[lane] = 1;
        end
        default: ;
      endcase
    end
    if (adp_first_pending && adp_rst_n) begin
      data[0] = adp_first_word;
      valid[0] = 1;
      cfg = 1;
      adp_first_pending = 0;
    end else if (stimulus == 3 && vector_start >= 0 && cycle - vector_start < vector_length) begin
      line = vector_input[cycle - vector_start];
      cfg = line[144];
      for (int lane = 0; lane < LANES; lane++) begin
        valid[lane] = line[140 - 4 * lane];
        data[lane] = line[127 - 32 * lane -: 32];
      end
    end else begin
      if (cfg_at_cycle.size() > 0 && cfg_at_cycle[0] == cycle) begin
        data[0] = cfg_at_word.pop_front();
        void'(cfg_at_cycle.pop_front());
        valid[0] = 1;
        cfg = 1;
      end else if (cfg_queue.size() > 0 && cycle - last_cfg_cycle > cfg_gap[0]) begin
        data[0] = cfg_queue.pop_front();
        void'(cfg_gap.pop_front());
        valid[0] = 1;
        cfg = 1;
      end
    end
    if (cfg)
      last_cfg_cycle = cycle;

    for (int lane = 0; lane < LANES; lane++) begin
      cfr_data[lane] = data[lane];
      cfr_valid[lane] = valid[lane];
    end
    cfr0_cfg = cfg;
    if (edges_on)
      note_inputs(data, valid, cfg);
    model.record(cycle, data, valid, cfg, mute, void_now);
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(int count);
    repeat (count)
      tick();
  endtask

  // PACKETS
  // Each word waits a random gap of up to 'gap' cycles after the word before.
  task automatic send(logic [31:0] words [$], int gap = 0);
    foreach (words[index]) begin
      cfg_queue.push_back(words[index]);
      cfg_gap.push_back(index == 0 ? 0 : $urandom_range(gap));
    end
    while (cfg_queue.size() > 0)
      tick();
  endtask

  task automatic send_header(bit [3:0] opcode, logic [23:0] arguments);
    send('{header(opcode, 4'(payload_length(opcode)), arguments)});
  endtask

  function automatic void random_tables();
    for (int lane = 0; lane < LANES; lane++)
      for (int tap = 0; tap < TAPS; tap++)
        for (int entry = 0; entry < 16; entry++) begin
          int i;
          int q;
          if (tap == 0) begin
            i = 1024 + (lane + 1) * 5 * entry - 40 + $urandom_range(80);
            q = (2 * lane - 3) * 3 * entry + $urandom_range(40) - 20;
          end else begin
            i = -(20 + 7 * lane) / tap - 3 * entry + $urandom_range(30) - 15;
            q = (15 + 5 * lane) / tap + entry + $urandom_range(30) - 15;
          end
          bench_table[lane][tap][entry] = {12'(i), 12'(q)};
        end
  endfunction

  task automatic load_tables(int gap);
    for (int lane = 0; lane < LANES; lane++)
      for (int tap = 0; tap < TAPS; tap++)
        for (int half = 0; half < 2; half++) begin
          logic [31:0] words [$];
          words.push_back(header(OP_WRITE_TABLE, 8, 24'(lane | tap << 2 | half << 4)));
          for (int k = 0; k < 8; k++)
            words.push_back({8'($urandom), bench_table[lane][tap][8 * half + k]});
          send(words, gap);
        end
  endtask

  task automatic new_tables(int gap);
    random_tables();
    load_tables(gap);
    send_header(OP_APPLY_TABLES, 0);
  endtask

  function automatic void random_set();
    for (int k = 0; k < 8; k++) begin
      int i = ($urandom_range(1) ? 1 : -1) * (1600 + $urandom_range(4900));
      int q = ($urandom_range(1) ? 1 : -1) * (1600 + $urandom_range(4900));
      bench_set[k] = {16'(i), 16'(q)};
    end
  endfunction

  function automatic void set_packet(int number, ref logic [31:0] words [$]);
    random_set();
    words.delete();
    words.push_back(header(OP_WRITE_SET, 8, 24'(number)));
    for (int k = 0; k < 8; k++)
      words.push_back(bench_set[k]);
  endfunction

  task automatic write_set(int number, int gap);
    logic [31:0] words [$];
    set_packet(number, words);
    send(words, gap);
  endtask

  // Word k follows word k - 1 after exactly spacing[k] lane clocks (1 for the next cycle).
  task automatic send_spaced(logic [31:0] words [$], int spacing [$]);
    foreach (words[index]) begin
      cfg_queue.push_back(words[index]);
      cfg_gap.push_back(index == 0 ? 0 : spacing[index] - 1);
    end
    while (cfg_queue.size() > 0)
      tick();
  endtask

  // FITTED FRAMES
  // The capture's first sample is not fixed to the cycle, so every start in a window around the
  // CAPTURE packet is rebuilt from the scoreboard's outputs and neighbour terms and the
  // observation that the bench drove, and fitted as the engine would. The starts are tried
  // outward from that of a capture that nothing holds (n0 presented in cycle e - 6), so that of
  // trials the outputs cannot tell apart the engine keeps the nearest.
  localparam int START_NOMINAL = -6;

  task automatic fit_capture(int path, int delay, bit restart);
    int packet_end = model.capture_end;
    int offsets [$];
    while (cycle <= packet_end + START_LATEST + CAPTURE_SAMPLES + LATENCY + delay)
      tick();
    model.clear_candidates();
    trials.delete();
    for (int distance = 0; offsets.size() < START_LATEST - START_EARLIEST + 1; distance++) begin
      if (START_NOMINAL - distance >= START_EARLIEST)
        offsets.push_back(START_NOMINAL - distance);
      if (distance > 0 && START_NOMINAL + distance <= START_LATEST)
        offsets.push_back(START_NOMINAL + distance);
    end
    foreach (offsets[position]) begin
      int offset = offsets[position];
      logic [31:0] desired [CAPTURE_SAMPLES];
      logic [31:0] left [CAPTURE_SAMPLES];
      logic [31:0] right [CAPTURE_SAMPLES];
      logic [31:0] observed [CAPTURE_SAMPLES];
      bit complete = 1;
      hawfinch_engine_model trial;
      for (int j = 0; j < CAPTURE_SAMPLES; j++) begin
        logic [31:0] y [LANES];
        logic [31:0] z [LANES];
        int sample = packet_end + offset + j;
        int heard = sample + LATENCY + delay;
        complete &= model.predicted(sample, y, z) && obs_cycle[heard % HISTORY] == heard;
        desired[j] = y[path];
        left[j] = z[(path + LANES - 1) % LANES];
        right[j] = z[(path + 1) % LANES];
        observed[j] = obs_sent[heard % HISTORY];
      end
      if (!complete)
        continue;
      trial = new engine;
      if (restart)
        trial.restart(path);
      trial.fit(path, desired, left, right, observed);
      trial.write_images(path);
      if (model.add_candidate(trial, offset))
        trials.push_back(trial);
    end
    if (model.fit_count == 0)
      fail($sformatf("cycle %0d: no start of the capture could be rebuilt from the predicted outputs", cycle));
  endtask

  // Decoder table words for one lane, holding its bus ahead of a frame's words while
  // table_stream is set. They carry the reset image, which is what a frame holds for a lane that
  // the engine has not fitted, so the order of the two on the bus does not matter.
  bit table_stream = 0;

  task automatic stream_reset_image(int lane);
    while (table_stream)
      for (int tap = 0; tap < TAPS; tap++)
        for (int half = 0; half < 2; half++) begin
          logic [31:0] words [$];
          words.push_back(header(OP_WRITE_TABLE, 8, 24'(lane | tap << 2 | half << 4)));
          for (int k = 0; k < 8; k++)
            words.push_back({8'h0, (tap == 0) ? UNITY : 24'h0});
          send(words, 0);
        end
  endtask

  // The engine continues from the trial whose images the outputs confirmed. Trials that the
  // outputs have not told apart yet are judged on more traffic first, since a wrong choice shows
  // only when a later frame carries the images again.
  localparam int FIT_SIFT_CLOCKS = 2000;

  task automatic keep_fit();
    int chosen;
    for (int count = 0; count < FIT_SIFT_CLOCKS && model.candidates_left() > 1; count++)
      tick();
    chosen = model.first_candidate();
    $display("FIGURE fit_candidates_matched %0d", model.candidates_left());
    if (chosen < 0)
      return;
    $display("FIGURE fit_capture_start %0d", model.fit_offset[chosen]);
    engine = trials[chosen];
  endtask

  // An ADAPT of 'path' into set 'set_number' from the initial state, and a capture with the
  // observation 'delay' lane clocks behind the path, reported complete at 'rate'.
  task automatic request_fit(int path, int delay, int set_number, bit rate = 0);
    obs_path = path;
    obs_delay = delay;
    send_header(OP_ADAPT, 24'h200 | 24'(set_number << 2) | 24'(path));
    send_header(OP_CAPTURE, 24'(path << 8) | 24'(delay));
    expect_event({EV_CAPTURE_COMPLETE, 12'h0, 8'(delay), 3'h0, rate, 2'h0, 2'(path)}, 32'hf000_ff13, 700,
                 rate ? "capture complete in mode B" : "capture complete");
  endtask

  task automatic await_fit(int path, int set_number, output bit done, output logic [31:0] seen);
    int which;
    await_event('{{EV_FIT_DONE, 19'h0, 7'(set_number), 2'(path)}}, '{32'hf000_01ff}, 400000, which, seen);
    done = which >= 0;
    if (!done)
      fail($sformatf("cycle %0d: no fit done status word for set %0d on path %0d", cycle, set_number, path));
  endtask

  task automatic await_frame_applied(int set_number, bit rate = 0);
    int which;
    logic [31:0] seen;
    await_event('{{EV_FRAME_APPLIED, 19'h0, 7'(set_number), 1'b0, rate}}, '{32'hf000_01fd}, 20000, which, seen);
    if (which < 0)
      fail($sformatf("cycle %0d: no frame applied status word for set %0d in mode %s", cycle, set_number,
                     rate ? "B" : "A"));
    else
      model.frame_applied(cycle, set_number);
  endtask

  // The fitted set goes live, and the engine model keeps the trial that the outputs confirm.
  task automatic select_fit(int set_number);
    ticks(60);
    send_header(OP_SELECT_SET, 24'(set_number));
    ticks(60);
    keep_fit();
  endtask

  // Traffic on every path, new tables, the sets written and the first of them selected.
  task automatic start_traffic(int ready, int sets [$], int settle);
    stimulus = 1;
    ready_percent = ready;
    new_tables(1);
    foreach (sets[index])
      write_set(sets[index], 1);
    ticks(4);
    send_header(OP_SELECT_SET, 24'(sets[0]));
    ticks(settle);
  endtask

  // STATUS STREAM
  int ready_percent = 100;
  bit status_judged = 0;
  bit status_held = 0;
  logic [31:0] status_last = '0;
  logic [31:0] event_word [$];
  int event_cycle [$];
  int reports_seen = 0;
  int probe_from = -1;                  // SET_PARAM packets of the reset probe carry their cycle
  int probe_until = -1;
  int probe_taken [$];
  int adp_quiet = 0;                    // clk_adp cycles left in which the stream is not judged
  int drops_allowed = 0;                // reports lost so far and not yet counted as dropped

  realtime adp_fall_ns = 0;

  // Every word taken at the port, whatever the resets, for the sweeps' outcomes.
  bit rate_heard = 0;
  int rate_words = 0;
  int capture_words = 0;
  int fifo_drops_heard = 0;             // sum of the counts of words-dropped words of source 1
  logic [23:0] apply_heard [$];         // arguments of every APPLY_TABLES report

  // The clk_adp edge, counted from the last fall of adp_rst_n that a sweep made, at which rate_ack
  // last changed.
  int adp_edges = 0;
  int rate_ack_edge = 0;
  logic rate_ack_last = 0;

  always @(posedge clk_adp)
    adp_edges++;

  always @(negedge clk_adp) begin : status_monitor
    bit ready;
    ready = $urandom_range(99) < ready_percent;
    if (!adp_rst_n)
      adp_quiet = 8;
    else if (adp_quiet > 0)
      adp_quiet--;
    if (status_judged && adp_quiet == 0) begin
      if (status_held && (!sts_valid || sts_data != status_last))
        fail($sformatf("cycle %0d: sts_valid %0d data %08h changed while sts_ready was low (held %08h)",
                       cycle, sts_valid, sts_data, status_last));
    end
    if (status_judged && !adp_rst_n && sts_valid && $realtime > adp_fall_ns + 6.0)
      fail($sformatf("cycle %0d: sts_valid high while adp_rst_n is low", cycle));
    if (rate_ack !== rate_ack_last) begin
      rate_ack_edge = adp_edges;
      rate_ack_last = rate_ack;
    end
    if (status_judged && sts_valid === 1'b1 && ready) begin
      if (sts_data[31:28] == EV_RATE_CHANGED) begin
        rate_heard = sts_data[0];
        rate_words++;
      end
      if (sts_data[31:28] == EV_CAPTURE_COMPLETE)
        capture_words++;
      if (sts_data[31:24] == {EV_DROPPED, 4'd1})
        fifo_drops_heard += int'(sts_data[15:0]);
      if (sts_data[31:24] == {EV_ACCEPTED, OP_APPLY_TABLES})
        apply_heard.push_back(sts_data[23:0]);
    end
    sts_ready = ready;
    status_held = sts_valid && !ready;
    status_last = sts_data;
    if (status_judged && adp_quiet == 0 && sts_valid && ready)
      status_word(sts_data);
  end

  bit taken_on = 0;
  logic [31:0] taken_words [$];

  function automatic void status_word(logic [31:0] word);
    if (taken_on)
      taken_words.push_back(word);
    if (trace)
      $display("cycle %0d: status word %08h", cycle, word);
    if (probe_from >= 0 && word[31:24] == {EV_ACCEPTED, OP_SET_PARAM}
        && int'(word[23:0]) >= probe_from && int'(word[23:0]) < probe_until) begin
      probe_taken.push_back(word[23:0]);
    end else if (word[31:28] == EV_ACCEPTED || word[31:28] == EV_ERROR) begin
      reports_seen++;
      report_log.push_back(word);
      model.report_arrived(word, cycle);
    end else begin
      event_word.push_back(word);
      event_cycle.push_back(cycle);
    end
  endfunction

  function automatic bit take_event(logic [31:0] word, logic [31:0] mask);
    int arrived;
    return take_event_at(word, mask, arrived);
  endfunction

  // The same, with the lane cycle in which the word arrived.
  function automatic bit take_event_at(logic [31:0] word, logic [31:0] mask, output int arrived);
    arrived = -1;
    foreach (event_word[index])
      if ((event_word[index] & mask) == (word & mask)) begin
        arrived = event_cycle[index];
        event_word.delete(index);
        event_cycle.delete(index);
        return 1;
      end
    return 0;
  endfunction

  task automatic expect_event(logic [31:0] word, logic [31:0] mask, int limit, string what);
    for (int count = 0; count <= limit; count++) begin
      if (take_event(word, mask))
        return;
      tick();
    end
    fail($sformatf("cycle %0d: no %s status word (expected %08h mask %08h) within %0d cycles",
                   cycle, what, word, mask, limit));
  endtask

  // Wait for any of the words, returning which one came first, or -1.
  task automatic await_event(logic [31:0] words [$], logic [31:0] masks [$], int limit, output int which,
                             output logic [31:0] seen);
    which = -1;
    seen = '0;
    for (int count = 0; count <= limit; count++) begin
      foreach (event_word[index])
        foreach (words[option])
          if ((event_word[index] & masks[option]) == (words[option] & masks[option])) begin
            which = option;
            seen = event_word[index];
            event_word.delete(index);
            event_cycle.delete(index);
            return;
          end
      tick();
    end
  endtask

  task automatic drain_reports(int limit);
    for (int count = 0; count < limit && model.reports_outstanding() > 0; count++)
      tick();
  endtask

  // RESETS
  // rst_n, or both resets, fall at the next falling edge of the source in use and rise after the
  // minimum length. At the rise the bench can count the release edges (RELEASE_COUNTED), and
  // schedule the first packets as well (RELEASE_FIRST_ACCESS).
  localparam int RELEASE_PLAIN = 0;
  localparam int RELEASE_COUNTED = 1;
  localparam int RELEASE_FIRST_ACCESS = 2;
  bit point_released = 0;

  task automatic fall_resets(bit both, int on_release = RELEASE_PLAIN, int set_number = 0, int lane = 0);
    model.begin_reset(cycle + 1, both);
    tick();
    drop_resets(both, on_release, set_number, lane);
  endtask

  // The same in the lane cycle that has just begun, once the model knows of the reset.
  task automatic drop_resets(bit both, int on_release, int set_number, int lane);
    rst_n = 0;
    if (both) begin
      adp_rst_n = 0;
      adp_fall_ns = $realtime;
      rate_sel = 0;
    end
    point_released = 0;
    fork
      begin
        #(RESET_NS);
        rst_n = 1;
        if (both)
          adp_rst_n = 1;
        case (on_release)
          RELEASE_COUNTED: count_release(both || !bench_rate);
          RELEASE_FIRST_ACCESS: schedule_first_access(both || !bench_rate, set_number, lane);
          default: ;
        endcase
      end
    join_none
  endtask

  // rst_n alone; returns the first cycle whose sample the lanes took.
  task automatic sample_reset(int lowest, int highest, int expected, output int first);
    fall_resets(0);
    while (release_cycle < 0 || !rst_high_seen || release_cycle <= model.reset_fall)
      tick();
    model.release_reset(release_cycle, lowest, highest, expected);
    for (int count = 0; count < highest + 2 * LATENCY && model.reset_waiting; count++)
      tick();
    if (model.reset_waiting)
      fail($sformatf("cycle %0d: no valid output after the sample reset released in cycle %0d",
                     cycle, release_cycle));
    first = model.reset_first;
  endtask

  task automatic both_resets(output int first);
    fall_resets(1);
    while (!rst_n)
      tick();
    engine.reset();
    bench_rate = 0;
    void_now = 1;
    tick();
    void_now = 0;
    model.release_reset(release_cycle, 32, 56, -1);
    for (int count = 0; count < 120 && model.reset_waiting; count++)
      tick();
    if (model.reset_waiting)
      fail($sformatf("cycle %0d: no valid output after both resets released in cycle %0d",
                     cycle, release_cycle));
    first = model.reset_first;
  endtask

  // adp_rst_n alone. The lane side of the command FIFO may stay in clear for a few tens of
  // nanoseconds after the release, and the reports of that time may be dropped, so they are
  // optional for 50 lane clocks; what is dropped there must be counted.
  task automatic adaptation_reset();
    adp_rst_n = 0;
    adp_fall_ns = $realtime;
    engine.reset();
    model.reports_lost_from(cycle - 40);
    model.reports_optional = 1;
    fork
      begin
        #(RESET_NS);
        adp_rst_n = 1;
      end
    join_none
    while (!adp_rst_n)
      tick();
    ticks(50);
    model.reports_optional = 0;
  endtask

  // Counted drops from the command FIFO never exceed the reports that went missing. Once the
  // stream has drained, an optional report that has not come is missing, even with no later
  // report to show it.
  task automatic settle_drops();
    int counted = 0;
    drain_reports(300);
    ticks(40);
    model.optional_reports_lost();
    foreach (event_word[index])
      if (event_word[index][31:24] == {EV_DROPPED, 4'd1})
        counted += event_word[index][15:0];
    while (take_event({EV_DROPPED, 4'd1, 24'h0}, 32'hff00_0000))
      ;
    if (counted > model.reports_lost + drops_allowed)
      fail($sformatf("cycle %0d: %0d command entries counted as dropped, but only %0d reports are missing",
                     cycle, counted, model.reports_lost + drops_allowed));
    drops_allowed += model.reports_lost - counted;
    model.reports_lost = 0;
  endtask

  task automatic power_up();
    int first;
    stimulus = 1;
    model.begin_reset(0, 1);
    tick();
    fork
      begin
        #(RESET_NS);
        rst_n = 1;
        adp_rst_n = 1;
      end
    join_none
    while (!rst_n)
      tick();
    model.release_reset(release_cycle, 32, 56, -1);
    fork
      begin
        repeat (4) @(negedge clk_adp);
        status_judged = 1;
      end
    join_none
    for (int count = 0; count < 120 && model.reset_waiting; count++)
      tick();
    if (model.reset_waiting)
      fail($sformatf("cycle %0d: no valid output after power-up", cycle));
    if (rate_ack !== 1'b0)
      fail($sformatf("cycle %0d: rate_ack %b after power-up, expected 0", cycle, rate_ack));
    stimulus = 0;
    ticks(LATENCY + 4);
  endtask

  // RATE SWITCH
  // Mute, change rate_sel, wait for rate_ack, move the bench to the new source and unmute.
  // Samples presented from the mute until the bench follows the new source are not judged,
  // since the bench cannot see where the lane clock paused.
  task automatic switch_rate(bit target, output int relock);
    int acknowledged;
    mute = 1;
    void_now = 1;
    ticks(8);
    rate_sel = target;
    for (int count = 0; count < 400 && rate_ack !== target; count++)
      tick();
    if (rate_ack !== target) begin
      fail($sformatf("cycle %0d: rate_ack stays %b after rate_sel went to %0d", cycle, rate_ack, target));
      relock = -1;
      return;
    end
    bench_rate = target;
    tick();
    acknowledged = cycle;
    tick();
    void_now = 0;
    mute = 0;
    relock = -1;
    for (int count = 0; count < 80; count++) begin
      tick();
      if (model.judged_normal(cycle)) begin
        relock = cycle - acknowledged;
        break;
      end
    end
    if (relock < 0 || relock > 64)
      fail($sformatf("cycle %0d: fixed latency not back within 64 lane clocks of the switch to %s (%0d)",
                     cycle, target ? "B" : "A", relock));
    if (relock > relock_worst)
      relock_worst = relock;
  endtask

  // RELOCK FROM THE FIRST EDGE OF THE NEW SOURCE
  // The lane clock in a switch is every rising edge of the old source up to a last one and every
  // rising edge of the new source from a first one. The bench tries each such pair and keeps those
  // under which every output that it saw is idle or equal to the model's, and from one lane clock
  // on, to the end of the window, valid and equal on every path. A pair off by one edge shifts
  // the samples, which differ at every edge. The relock is counted in lane clocks from the first
  // edge of the new source, and from the lane cycle in which rate_sel moved, as in the
  // rate-switch test. The window runs 64 lane clocks past the first new edge and more.
  localparam int SWITCH_WINDOW = 100;   // bench cycles after rate_ack that the pairs judge
  int relock_least = 1 << 30;
  int relock_select_least = 1 << 30;
  int relock_select_worst = 0;
  int switches_counted = 0;
  int first_edges_open = 0;             // switches whose first new edge the outputs left open

  function automatic int last_before(const ref realtime times [$], input realtime at);
    int low = 0;
    int high = times.size() - 1;
    int found = -1;
    while (low <= high) begin
      int middle = (low + high) / 2;
      if (times[middle] < at) begin
        found = middle;
        low = middle + 1;
      end else
        high = middle - 1;
    end
    return found;
  endfunction

  // The output seen at 'look' under the pair (last_old, first): 0 idle, 1 valid and equal to the
  // model on every path, 2 anything else.
  function automatic int judge_output(const ref realtime old_rises [$], const ref realtime new_rises [$],
                                      input int last_old, input int first, input int look,
                                      output int lane_edge);
    int first_index = last_old + 1;
    int old_edge = last_before(old_rises, output_time[look]);
    int new_edge = last_before(new_rises, output_time[look]);
    bit idle = 1;
    bit full = 1;
    logic [31:0] data [LANES];
    bit valid [LANES];
    bit known [LANES];
    logic [31:0] z [LANES];
    logic [31:0] taps [TAPS][LANES];
    bit present [TAPS][LANES];
    if (new_edge >= first)
      lane_edge = first_index + new_edge - first;
    else
      lane_edge = (old_edge < last_old) ? old_edge : last_old;
    for (int lane = 0; lane < LANES; lane++)
      idle &= !output_valid[look][lane] && output_data[look][32 * lane +: 32] == 32'h0;
    if (idle)
      return 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      int source_edge = lane_edge - (LATENCY - 1) - tap;
      realtime at;
      int drive;
      if (source_edge < 0)
        return 2;
      at = (source_edge <= last_old) ? old_rises[source_edge] : new_rises[first + source_edge - first_index];
      drive = last_before(input_time, at);
      if (drive < 0)
        return 2;
      for (int lane = 0; lane < LANES; lane++) begin
        present[tap][lane] = input_valid[drive][lane];
        taps[tap][lane] = present[tap][lane] ? input_data[drive][32 * lane +: 32] : 32'h0;
      end
    end
    model.outputs_of(taps, present, data, valid, known, z);
    for (int lane = 0; lane < LANES; lane++)
      full &= output_valid[look][lane] && valid[lane] && known[lane] && output_data[look][32 * lane +: 32] == data[lane];
    return full ? 1 : 2;
  endfunction

  // 1 when a pair holds, with its relock and first new edge
  function automatic bit solve_switch(const ref realtime old_rises [$], const ref realtime new_rises [$],
                                      input realtime select_time, input realtime ack_time,
                                      output int relock_edge, output int relock_select,
                                      output realtime first_new, output realtime last_old_time,
                                      output bit open_first, output string why);
    int best_reach = -1;
    int select_index = last_before(old_rises, select_time);
    int old_last = last_before(old_rises, ack_time);
    int look_from = last_before(output_time, select_time);
    int old_first = select_index - 4;
    int holding = 0;
    why = "no pair of edges to try";
    relock_edge = -1;
    relock_select = -1;
    first_new = 0;
    last_old_time = 0;
    open_first = 0;
    if (old_first < 0)
      old_first = 0;
    if (look_from < 0)
      look_from = 0;
    for (int last_old = old_first; last_old <= old_last; last_old++)
      for (int first = last_before(new_rises, old_rises[last_old]) + 1;
           first < new_rises.size() && new_rises[first] < ack_time + 8.0; first++) begin
        int first_index = last_old + 1;
        int locked = -1;
        int lane_edge = 0;
        int look = look_from;
        string fault = "";
        for (; look < output_time.size(); look++) begin
          int verdict = judge_output(old_rises, new_rises, last_old, first, look, lane_edge);
          if (verdict == 1 && locked < 0 && lane_edge >= first_index)
            locked = lane_edge;
          if (locked >= 0 && verdict != 1) begin
            fault = $sformatf("the output at %0.3f ns, lane clock %0d of the new source, is not valid and equal after the relock at %0d",
                              output_time[look], lane_edge - first_index, locked - first_index);
            break;
          end
          if (verdict == 2) begin
            fault = $sformatf("the output at %0.3f ns, lane clock %0d of the new source, is neither idle nor equal to the model",
                              output_time[look], lane_edge - first_index);
            break;
          end
        end
        if (fault == "" && locked < 0)
          fault = "no relock in the window";
        else if (fault == "" && lane_edge < first_index + 64)
          fault = "the window ends before 64 lane clocks of the new source";
        if (fault == "") begin
          // Where muted outputs leave the first edge open, the earliest that holds is kept,
          // which gives the longest relock.
          if (holding == 0 || new_rises[first] < first_new) begin
            relock_edge = locked - first_index;
            relock_select = locked - select_index;
            first_new = new_rises[first];
            last_old_time = old_rises[last_old];
          end
          if (holding > 0 && new_rises[first] != first_new)
            open_first = 1;
          holding++;
          continue;
        end
        if (look - look_from > best_reach) begin
          best_reach = look - look_from;
          why = fault;
        end
      end
    return holding > 0;
  endfunction

  // BREAK BEFORE MAKE IN SOURCE EDGES
  // The target takes rate_sel at the third clk_adp edge after it moves (two synchronizer stages,
  // then the target register). The old gate's enable sees the target through its own two-stage
  // synchronizer and falls at the third edge of its source after that, which is the last edge the
  // gate passes. The new gate's enable sees that fall through its two stages and rises at the
  // third edge of the new source, and the gate passes the fourth. A rise within a picosecond of
  // the edge that it counts from may be taken either way, so such a switch is not counted.
  localparam int TARGET_EDGE = 3;
  localparam int LAST_OLD_EDGE = 3;
  localparam int FIRST_NEW_EDGE = 4;
  int switch_counts_judged = 0;

  // The n-th rise after 'at', or 0 with 'tied' set when a rise lies within 1 ps of 'at'.
  function automatic realtime rise_after(const ref realtime rises [$], input realtime at, input int n,
                                         inout bit tied);
    int index = last_before(rises, at + 0.001);
    if (index >= 0 && rises[index] > at - 0.001)
      tied = 1;
    if (index + n >= rises.size())
      return 0;
    return rises[index + n];
  endfunction

  function automatic void judge_switch_edges(bit target, realtime select_time, realtime last_old, realtime first_new,
                                             const ref realtime old_rises [$], const ref realtime new_rises [$]);
    bit tied = 0;
    realtime target_time = rise_after(rise_adp, select_time, TARGET_EDGE, tied);
    realtime last_expected = rise_after(old_rises, target_time, LAST_OLD_EDGE, tied);
    realtime first_expected = rise_after(new_rises, last_old, FIRST_NEW_EDGE, tied);
    if (tied)
      return;
    switch_counts_judged++;
    if (last_old != last_expected)
      fail($sformatf("cycle %0d: switch to %s, the last edge of %s at %0.3f ns, expected edge %0d after the target's clk_adp edge at %0.3f ns (%0.3f ns)",
                     cycle, target ? "B" : "A", target ? "clk_a" : "clk_b", last_old, LAST_OLD_EDGE, target_time,
                     last_expected));
    if (first_new != first_expected)
      fail($sformatf("cycle %0d: switch to %s, the first edge of %s at %0.3f ns, expected edge %0d after the last old edge (%0.3f ns)",
                     cycle, target ? "B" : "A", target ? "clk_b" : "clk_a", first_new, FIRST_NEW_EDGE,
                     first_expected));
  endfunction

  task automatic switch_rate_counted(bit target);
    realtime select_time;
    realtime ack_time;
    realtime first_new;
    realtime last_old;
    int relock_edge;
    int relock_select;
    int window_from;
    string why;
    realtime old_rises [$];
    realtime new_rises [$];
    bit open_first;
    rise_a.delete();
    rise_b.delete();
    rise_adp.delete();
    input_time.delete();
    input_data.delete();
    input_valid.delete();
    output_time.delete();
    output_data.delete();
    output_valid.delete();
    edges_on = 1;
    ticks(24);
    window_from = cycle + 1;
    model.skip_outputs(window_from, 1 << 30);
    mute = 1;
    ticks(8);
    rate_sel = target;
    select_time = $realtime;
    extra_source = target;
    extra_inputs = 1;
    for (int count = 0; count < 400 && rate_ack !== target; count++)
      tick();
    ack_time = $realtime;
    extra_inputs = 0;
    bench_rate = target;
    if (rate_ack !== target) begin
      fail($sformatf("cycle %0d: rate_ack stays %b after rate_sel went to %0d", cycle, rate_ack, target));
      edges_on = 0;
      return;
    end
    ticks(2);
    mute = 0;
    ticks(SWITCH_WINDOW);
    edges_on = 0;
    model.skip_until[model.skip_until.size() - 1] = cycle + 1;
    if (target) begin
      old_rises = rise_a;
      new_rises = rise_b;
    end else begin
      old_rises = rise_b;
      new_rises = rise_a;
    end
    if (!solve_switch(old_rises, new_rises, select_time, ack_time, relock_edge, relock_select, first_new,
                      last_old, open_first, why)) begin
      fail($sformatf("cycle %0d: switch to %s, no lane-clock edges explain the outputs (%s)",
                     cycle, target ? "B" : "A", why));
      return;
    end
    if (trace)
      $display("switch to %s: first new edge %0.3f ns%0s, relock %0d lane clocks from it, %0d from rate_sel",
               target ? "B" : "A", first_new, open_first ? " (earliest that holds)" : "", relock_edge, relock_select);
    first_edges_open += open_first;
    judge_switch_edges(target, select_time, last_old, first_new, old_rises, new_rises);
    if (relock_edge > 64)
      fail($sformatf("cycle %0d: fixed latency not back within 64 lane clocks of the first edge of %s (%0d)",
                     cycle, target ? "clk_b" : "clk_a", relock_edge));
    relock_least = (relock_edge < relock_least) ? relock_edge : relock_least;
    relock_worst = (relock_edge > relock_worst) ? relock_edge : relock_worst;
    relock_select_least = (relock_select < relock_select_least) ? relock_select : relock_select_least;
    relock_select_worst = (relock_select > relock_select_worst) ? relock_select : relock_select_worst;
    switches_counted++;
  endtask

  task automatic expect_rate_word(bit rate);
    expect_event({EV_RATE_CHANGED, 27'h0, rate}, 32'hf000_0001, 120, "rate in use changed");
  endtask

  // VECTORS
  // The cases are read from the tree that holds this file, so that a patched
  // copy of the tree reads its own.
  task automatic load_vector(string name);
    string bench = `__FILE__;
    string folder = {bench.substr(0, bench.len() - 18), "tests/cases/", name, "/"};
    $readmemh({folder, "input.hex"}, vector_input);
    $readmemh({folder, "expected.hex"}, vector_expected);
    $readmemh({folder, "status.hex"}, vector_status);
    vector_length = 0;
    while (vector_length < VECTOR_LINES && vector_input[vector_length][147:144] != 4'hf)
      vector_length++;
    vector_status_length = 0;
    while (vector_status_length < 256 && vector_status[vector_status_length] !== 32'hffff_ffff)
      vector_status_length++;
    if (vector_length < 100)
      fail($sformatf("vector %s has %0d lines", name, vector_length));
  endtask

  function automatic void compare_vector(int line, logic [31:0] out_data [LANES], bit out_valid [LANES]);
    logic [143:0] expected = vector_expected[line];
    for (int lane = 0; lane < LANES; lane++) begin
      bit valid = expected[140 - 4 * lane];
      logic [31:0] data = expected[127 - 32 * lane -: 32];
      if (out_valid[lane] !== valid || out_data[lane] !== data)
        fail($sformatf("cycle %0d path %0d: vector line %0d expected valid %0d data %08h, actual valid %0d data %08h",
                       cycle, lane, line, valid, data, out_valid[lane], out_data[lane]));
    end
  endfunction

  task automatic play_vector(string name);
    int reports_before = report_log.size();
    load_vector(name);
    stimulus = 0;
    ticks(LATENCY + 4);
    vector_start = cycle + 1;
    stimulus = 3;
    while (cycle < vector_start + vector_length - 1)
      tick();
    stimulus = 0;
    drain_reports(300);
    for (int index = 0; index < vector_status_length; index++) begin
      if (reports_before + index >= report_log.size()) begin
        fail($sformatf("vector %s: status report %0d (%08h) never came", name, index, vector_status[index]));
        break;
      end
      if (report_log[reports_before + index] !== vector_status[index])
        fail($sformatf("vector %s: status report %0d expected %08h, actual %08h",
                       name, index, vector_status[index], report_log[reports_before + index]));
    end
    vector_start = -1;
  endtask

  // END OF RUN
  task automatic finish_run();
    stimulus = 0;
    drain_reports(400);
    ticks(LATENCY + 2);
    model.check_reports_done(cycle);
    foreach (event_word[index])
      if (!(event_word[index][31:28] == EV_RATE_CHANGED && event_word[index][0] == rate_ack))
        fail($sformatf("cycle %0d: unexpected status word %08h (arrived in cycle %0d)",
                       cycle, event_word[index], event_cycle[index]));
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE judged_samples %0d", model.full_checks);
    if (model.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in test %s", model.failures, test_name);
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    int latency [LANES];
    int bubble;
    play_vector("workload");

    // measured window, every path valid in every cycle
    stimulus = 1;
    ticks(LATENCY + 2);
    window_from = cycle + 1;
    window_until = window_from + 2000;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    ticks(2000 + LATENCY);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE samples_per_clock %0.3f", real'(window_valid) / real'(window_until - window_from));
    if (window_valid != LANES * (window_until - window_from))
      fail($sformatf("%0d valid outputs in a window of %0d cycles on %0d paths", window_valid,
                     window_until - window_from, LANES));

    // one bubble on every path marks the latency
    stimulus = 0;
    tick();
    bubble = cycle;
    stimulus = 1;
    foreach (latency[lane])
      latency[lane] = -1;
    for (int count = 1; count <= 20; count++) begin
      tick();
      foreach (latency[lane])
        if (latency[lane] < 0 && !dac_valid[lane])
          latency[lane] = cycle - bubble;
    end
    $display("FIGURE latency_clocks %0d", latency[0]);
    foreach (latency[lane])
      if (latency[lane] != LATENCY)
        fail($sformatf("path %0d: latency %0d lane clocks, expected %0d on every path", lane, latency[lane], LATENCY));
    ticks(40);
  endtask

  task automatic test_packets();
    logic [31:0] words [$];
    int last;
    int relock;
    ready_percent = 60;
    stimulus = 2;
    new_tables(3);
    write_set(3, 2);
    write_set(77, 0);
    ticks(4);
    send_header(OP_SELECT_SET, 24'd3);
    ticks(30);

    // capture with no adaptation waiting
    send_header(OP_CAPTURE, 24'h105);
    expect_event({EV_CAPTURE_COMPLETE, 12'h0, 8'h05, 3'h0, 1'b0, 2'h0, 2'd1}, 32'hf000_ff13, 700,
                 "capture complete");
    send_header(OP_SET_PARAM, 24'h804);

    // tap 3 is not in the lanes, tap bits 31:24 of an entry are ignored
    words = '{header(OP_WRITE_TABLE, 8, 24'h0d)};
    for (int k = 0; k < 8; k++)
      words.push_back($urandom);
    send(words, 1);
    send_header(OP_APPLY_TABLES, 0);
    ticks(20);

    // malformed packets discard the words their length gives
    send('{header(4'h9, 2, 24'h0), header(OP_SELECT_SET, 0, 24'd77), header(OP_APPLY_TABLES, 0, 24'h0)}, 2);
    ticks(10);
    send('{header(OP_SELECT_SET, 1, 24'd77), header(OP_SELECT_SET, 0, 24'd77)}, 0);
    ticks(10);
    send('{header(4'h0, 0, 24'h0)});
    send('{header(4'hf, 0, 24'h0)});
    send('{header(OP_APPLY_TABLES, 3, 24'h0), 32'h0, 32'h0, 32'h0}, 1);
    ticks(20);

    // the word gap in both modes
    for (int rate = 0; rate < 2; rate++) begin
      gap_cases();
      switch_rate(!rate[0], relock);
      expect_rate_word(!rate[0]);
    end
    send_header(OP_SELECT_SET, 24'd3);
    ticks(30);

    // adaptation waits for a capture that never comes
    send_header(OP_ADAPT, 24'h20a);
    ticks(30);
    drain_reports(200);

    // Status queue full: with sts_ready low from an empty stream and one word offered at a time,
    // six words are held and the other 14 are dropped and counted in one report.
    ready_percent = 0;
    ticks(4);
    model.reports_optional = 1;
    for (int count = 0; count < 20; count++) begin
      send_header(OP_SET_PARAM, 24'(count));
      ticks(2);
    end
    model.reports_optional = 0;
    begin
      int kept_from = reports_seen;
      int dropped = 0;
      int fifo_dropped = 0;
      ticks(200);
      ready_percent = 100;
      ticks(100);
      foreach (event_word[index]) begin
        if (event_word[index][31:24] == {EV_DROPPED, 4'd2})
          dropped += event_word[index][15:0];
        if (event_word[index][31:24] == {EV_DROPPED, 4'd1})
          fifo_dropped += event_word[index][15:0];
      end
      while (take_event({EV_DROPPED, 4'd2, 24'h0}, 32'hff00_0000))
        ;
      while (take_event({EV_DROPPED, 4'd1, 24'h0}, 32'hff00_0000))
        ;
      if (reports_seen - kept_from != 6 || dropped != 14 || fifo_dropped != 0)
        fail($sformatf("cycle %0d: of 20 reports with sts_ready low %0d kept and %0d counted as dropped (%0d from the command FIFO), expected 6 and 14",
                       cycle, reports_seen - kept_from, dropped, fifo_dropped));
    end
    model.check_reports_done(cycle);
    ready_percent = 70;
    ticks(40);
  endtask

  // PACKET WORD GAP
  // A payload word 64 lane clocks after the word before belongs to its packet. At 65 the packet
  // is truncated, reported and has no effect, except that a truncated WRITE_TABLE leaves the
  // words that came in the shadow, and the late word is a new header. A malformed packet's
  // discard ends quietly at the same gap. rst_n in a long gap closes the open packet unreported.
  task automatic gap_cases();
    logic [31:0] words [$];
    int first;
    random_tables();
    write_set(120, 0);
    write_set(121, 0);
    write_set(122, 0);
    ticks(4);

    // table words at the limit and one past it
    if (trace)
      $display("cycle %0d: word gap, table words at the limit and one past it", cycle);
    words = '{header(OP_WRITE_TABLE, 8, 24'h11)};
    for (int k = 0; k < 8; k++)
      words.push_back({8'h0, bench_table[1][0][8 + k]});
    send_spaced(words, '{1, 1, 1, 1, PAYLOAD_GAP, 1, 1, 1, 1});
    words = '{header(OP_WRITE_TABLE, 8, 24'h06)};
    for (int k = 0; k < 3; k++)
      words.push_back({8'h0, bench_table[2][1][k]});
    words.push_back(header(OP_APPLY_TABLES, 0, 24'h0));
    send_spaced(words, '{1, 1, 1, 1, PAYLOAD_GAP + 1});
    ticks(30);

    // a set written across a gap of 64, and one cut at 65 that keeps its old words
    if (trace)
      $display("cycle %0d: word gap, a set across a gap of 64 and one cut at 65", cycle);
    set_packet(120, words);
    words.push_back(header(OP_SELECT_SET, 0, 24'd120));
    send_spaced(words, '{1, 1, 1, PAYLOAD_GAP, 1, 1, 1, 1, 1, 1});
    ticks(30);
    set_packet(121, words);
    repeat (4)
      void'(words.pop_back());
    words.push_back(header(OP_SELECT_SET, 0, 24'd121));
    send_spaced(words, '{1, 1, 1, 1, 1, PAYLOAD_GAP + 1});
    ticks(30);

    // malformed headers: words 64 apart are still discarded, a word 65 after is a header
    if (trace)
      $display("cycle %0d: word gap, malformed headers", cycle);
    send_spaced('{header(4'h9, 2, 24'h0), header(OP_SELECT_SET, 0, 24'd120), header(OP_SELECT_SET, 0, 24'd121),
                  header(OP_SELECT_SET, 0, 24'd122)}, '{1, PAYLOAD_GAP, PAYLOAD_GAP, 1});
    ticks(30);
    send_spaced('{header(OP_SELECT_SET, 2, 24'd120), header(OP_SELECT_SET, 0, 24'd121)}, '{1, PAYLOAD_GAP + 1});
    ticks(30);

    // rst_n halfway through a gap
    if (trace)
      $display("cycle %0d: word gap, rst_n in a gap", cycle);
    set_packet(122, words);
    repeat (5)
      void'(words.pop_back());
    send(words, 0);
    ticks(PAYLOAD_GAP / 2);
    sample_reset(32, 40, -1, first);
    send_header(OP_SELECT_SET, 24'd122);
    ticks(30);
  endtask

  task automatic test_coupling();
    int last;
    ready_percent = 80;
    play_vector("coupling");

    stimulus = 2;
    new_tables(1);
    write_set(10, 1);
    write_set(11, 1);
    write_set(12, 0);
    ticks(6);

    // a set change meeting table words on the buses, then an apply that keeps its count
    random_tables();
    for (int half = 0; half < 2; half++) begin
      logic [31:0] words [$];
      words.push_back(header(OP_WRITE_TABLE, 8, 24'(1 | half << 4)));
      for (int k = 0; k < 8; k++)
        words.push_back({8'h0, bench_table[1][0][8 * half + k]});
      send(words, 0);
      if (half == 0)
        send_header(OP_SELECT_SET, 24'd10);
    end
    send_header(OP_APPLY_TABLES, 0);
    send_header(OP_SELECT_SET, 24'd11);
    ticks(20);

    // set change right after a table apply, and the busy rule at its boundary
    send_header(OP_APPLY_TABLES, 0);
    send_header(OP_SELECT_SET, 24'd12);
    ticks(6);
    send_header(OP_SELECT_SET, 24'd10);
    ticks(7);
    send_header(OP_SELECT_SET, 24'd11);
    ticks(20);
    send_header(OP_SELECT_SET, 24'd12);
    ticks(7);
    send_header(OP_SELECT_SET, 24'd10);
    ticks(30);

    // set changes in a row at the shortest spacing
    for (int count = 0; count < 8; count++) begin
      send_header(OP_SELECT_SET, 24'(10 + count % 3));
      ticks(7);
    end
    ticks(30);
  endtask

  task automatic test_adapt();
    int which;
    logic [31:0] seen;
    bit done;
    int relock;
    realtime fit_start_ns;
    realtime fit_ns;
    stimulus = 1;
    ready_percent = 100;
    new_tables(2);
    write_set(20, 1);
    write_set(21, 1);
    write_set(8, 1);
    ticks(4);
    send_header(OP_SELECT_SET, 24'd8);
    send_header(OP_SET_PARAM, 24'h804);
    engine.set_param(32'h804);

    // A fit captured in mode B whose frame meets mode A is discarded, and neither the shadow
    // tables nor set 21 may change. The bench does not rebuild this fit, because the next one
    // restarts the same path and rewrites all of its image.
    switch_rate(1, relock);
    expect_rate_word(1);
    request_fit(1, 5, 21, 1);
    fit_start_ns = $realtime;
    switch_rate(0, relock);
    expect_rate_word(0);
    await_fit(1, 21, done, seen);
    fit_ns = $realtime - fit_start_ns;
    expect_event({EV_FRAME_DISCARDED, 19'h0, 7'd21, 1'b0, 1'b1}, 32'hf000_01ff, 20000, "frame discarded");
    ticks(20);
    send_header(OP_SELECT_SET, 24'd21);
    send_header(OP_APPLY_TABLES, 0);
    ticks(80);

    // a complete fit on path 1 with a loop delay of 7, judged by its tables and coefficients
    request_fit(1, 7, 20);
    fit_start_ns = $realtime;
    fit_capture(1, 7, 1);

    // Table words for lane 0 take its bus from a few hundred nanoseconds before the fit ends
    // until the frame is applied, so the frame backs up in the update FIFO, and a set change
    // meets the frame's words too. The first fit gives the time to start.
    while ($realtime < fit_start_ns + fit_ns - 300.0)
      tick();
    table_stream = 1;
    fork
      stream_reset_image(0);
    join_none
    await_fit(1, 20, done, seen);
    model.frame_coming();
    model.set_unknown(20);
    fork
      begin
        ticks(150);
        send_header(OP_SELECT_SET, 24'd8);
      end
    join_none
    if (done) begin
      int size = 3 * TAPS + 2;
      int triangle = size * (size + 1) / 2;
      int gain_start = (size + 17 > 2 * size + 5) ? size + 17 : 2 * size + 5;
      $display("FIGURE update_cycles %0d", seen[27:12]);
      if (seen[27:12] != gain_start + size + 3 * triangle + 9)
        fail($sformatf("cycle %0d: fit done reports %0d cycles a step, the schedule gives %0d",
                       cycle, seen[27:12], gain_start + size + 3 * triangle + 9));
    end
    await_frame_applied(20);
    table_stream = 0;
    select_fit(20);
    ticks(20);
    new_tables(1);
    ticks(40);

    // captures overtaken by a mute and by a rate switch are aborted, and nothing is applied
    obs_path = 2;
    obs_delay = 3;
    send_header(OP_ADAPT, 24'(21 << 2) | 24'd2);
    send_header(OP_CAPTURE, 24'h203);
    ticks(120);
    mute = 1;
    ticks(40);
    mute = 0;
    expect_event({EV_CAPTURE_ABORTED, 4'd1, 22'h0, 2'd2}, 32'hff00_0013, 2000, "capture aborted by mute");
    expect_event({EV_FIT_SKIPPED, 4'd1, 22'h0, 2'd2}, 32'hff00_0003, 2000, "fit skipped");
    ticks(60);

    obs_path = 3;
    obs_delay = 0;
    send_header(OP_ADAPT, 24'(22 << 2) | 24'd3);
    send_header(OP_CAPTURE, 24'h300);
    ticks(120);
    switch_rate(1, relock);
    expect_rate_word(1);
    await_event('{{EV_CAPTURE_ABORTED, 4'd1, 22'h0, 2'd3}, {EV_CAPTURE_ABORTED, 4'd2, 22'h0, 2'd3}},
                '{32'hff00_0003, 32'hff00_0003}, 2000, which, seen);
    if (which < 0)
      fail($sformatf("cycle %0d: no capture aborted status word for the capture overtaken by the switch", cycle));
    expect_event({EV_FIT_SKIPPED, 4'd1, 22'h0, 2'd3}, 32'hff00_0003, 2000, "fit skipped");
    ticks(400);

    // A frame cut by adp_rst_n just after its header leaves that header in the update FIFO, whose
    // storage keeps its words through a clear, and the receiver of the next frame passes it while
    // it waits for the word that overwrites it. The next frame must still be judged by its own
    // header: the cut frame is tagged B and the next one A, and that one must be applied. The two
    // frames above left the write pointer off zero, so the old header is not where the new one
    // goes. Set 8 replaces the fitted set 20 first, since the bench keeps the candidates of one
    // fit at a time.
    send_header(OP_SELECT_SET, 24'd8);
    ticks(20);
    request_fit(3, 2, 23, 1);
    await_fit(3, 23, done, seen);
    model.shadows_unknown();
    adaptation_reset();
    settle_drops();
    switch_rate(0, relock);
    expect_rate_word(0);
    request_fit(3, 2, 24);
    fit_capture(3, 2, 1);
    await_fit(3, 24, done, seen);
    model.frame_coming();
    model.set_unknown(24);
    await_frame_applied(24);
    select_fit(24);
    ticks(40);

    // frames meeting a switch in their commit wait
    new_tables(1);
    send_header(OP_SELECT_SET, 24'd8);
    ticks(40);
    commit_switch_cases();
  endtask

  // FRAME IN THE COMMIT WAIT
  // A fitted frame that has taken its last coefficient at the rate in use waits for its pair
  // write while the decoder collects a WRITE_SET. Packets back to back from the fit-done word hold
  // it there, and a mute and a switch fall inside the last of them, whose last word follows the
  // switch. The frame must be discarded and reported as a rate mismatch, with no pair and no
  // apply, its table words left in the shadows, and the loader free for the next fit.
  int commit_run = 1100;                // lane clocks of WRITE_SET packets after the fit-done word
  localparam int COMMIT_SETS = 100;     // sets 100 to 107 take the run, 110 and 111 the last packet
  int frame_clocks [2] = '{-1, -1};     // fit-done word to frame-applied word, in A and in B

  task automatic commit_switch(bit frame_rate, int path, int delay, int set_number, int next_path, int next_delay,
                               int next_set);
    bit target = !frame_rate;
    string mode = frame_rate ? "B" : "A";
    logic [31:0] words [$];
    logic [31:0] seen;
    bit done;
    int which;
    int fit_done;
    int last_before;
    int spanning = COMMIT_SETS + 10 + frame_rate;

    write_set(set_number, 0);
    ticks(4);
    request_fit(path, delay, set_number, frame_rate);
    fit_capture(path, delay, 1);
    await_fit(path, set_number, done, seen);
    if (!done)
      return;
    fit_done = cycle;
    model.shadows_unknown();

    for (int count = 0; cycle < fit_done + commit_run; count++) begin
      set_packet(COMMIT_SETS + count % 8, words);
      send(words, 0);
    end

    // header and seven words before rate_sel moves, the last word once the bench follows
    set_packet(spanning, words);
    mute = 1;
    void_now = 1;
    for (int index = 0; index < 8; index++) begin
      cfg_queue.push_back(words[index]);
      cfg_gap.push_back(0);
    end
    ticks(8);
    last_before = last_cfg_cycle;
    rate_sel = target;
    for (int count = 0; count < 400 && rate_ack !== target; count++)
      tick();
    if (rate_ack !== target) begin
      fail($sformatf("cycle %0d: rate_ack stays %b after rate_sel went to %0d", cycle, rate_ack, target));
      return;
    end
    bench_rate = target;
    tick();
    cfg_queue.push_back(words[8]);
    cfg_gap.push_back(0);
    tick();
    $display("FIGURE commit_switch_gap_%0s %0d", mode, last_cfg_cycle - last_before);
    // The new source may be the faster one, so the lane clocks in the gap can outnumber the
    // bench cycles by a few.
    if (last_cfg_cycle - last_before > PAYLOAD_GAP - 16)
      fail($sformatf("cycle %0d: the WRITE_SET across the switch waited %0d cycles for its last word",
                     cycle, last_cfg_cycle - last_before));
    tick();
    void_now = 0;
    mute = 0;
    expect_rate_word(target);

    await_event('{{EV_FRAME_DISCARDED, 19'h0, 7'(set_number), target, frame_rate},
                  {EV_FRAME_APPLIED, 19'h0, 7'(set_number), 2'd0}}, '{32'hf000_01ff, 32'hf000_01fc}, 2000, which, seen);
    if (which < 0)
      fail($sformatf("cycle %0d: frame of set %0d in its commit wait across a switch from %s: no status word within 2000 cycles, expected discarded %08h",
                     cycle, set_number, mode, {EV_FRAME_DISCARDED, 19'h0, 7'(set_number), target, frame_rate}));
    else if (which != 0)
      fail($sformatf("cycle %0d: frame of set %0d in its commit wait across a switch from %s: status %08h, expected discarded %08h",
                     cycle, set_number, mode, seen, {EV_FRAME_DISCARDED, 19'h0, 7'(set_number), target, frame_rate}));
    ticks(100);
    if (take_event({EV_FRAME_APPLIED, 19'h0, 7'(set_number), 2'd0}, 32'hf000_01fc))
      fail($sformatf("cycle %0d: frame of set %0d applied after its discard", cycle, set_number));

    // the fit's set keeps its written words, and the packet across the switch has its own
    send_header(OP_SELECT_SET, 24'(set_number));
    ticks(40);
    send_header(OP_SELECT_SET, 24'(spanning));
    ticks(40);

    // the frame's table words are still in the shadows
    model.shadows_from_fit();
    send_header(OP_APPLY_TABLES, 0);
    ticks(80);
    keep_fit();

    // the loader is free, and the next fit, at the new rate, is applied
    new_tables(1);
    ticks(40);
    request_fit(next_path, next_delay, next_set, target);
    fit_capture(next_path, next_delay, 1);
    await_fit(next_path, next_set, done, seen);
    if (!done)
      return;
    fit_done = cycle;
    model.frame_coming();
    model.set_unknown(next_set);
    await_frame_applied(next_set, target);
    frame_clocks[target] = cycle - fit_done;
    select_fit(next_set);
    new_tables(1);
    send_header(OP_SELECT_SET, 24'(spanning));
    ticks(40);
  endtask

  // A frame from A switched to B, then one from B switched to A. The run must outlast the time
  // from the fit-done word to the applied word of a frame that nothing holds, measured on the
  // next fits.
  task automatic commit_switch_cases();
    int path [2] = '{1, 3};
    int delay [2] = '{5, 2};
    int set_number [2] = '{92, 94};
    int next_path [2] = '{2, 0};
    int next_delay [2] = '{3, 4};
    int next_set [2] = '{93, 95};
    void'($value$plusargs("commit_run=%d", commit_run));
    for (int round = 0; round < 2; round++)
      commit_switch(round[0], path[round], delay[round], set_number[round], next_path[round], next_delay[round],
                    next_set[round]);
    foreach (frame_clocks[rate]) begin
      $display("FIGURE commit_frame_clocks_%0s %0d", rate ? "B" : "A", frame_clocks[rate]);
      if (frame_clocks[rate] < 0 || frame_clocks[rate] + 100 > commit_run)
        fail($sformatf("the WRITE_SET run of %0d lane clocks does not outlast a frame in mode %s (%0d lane clocks from fit done to applied)",
                       commit_run, rate ? "B" : "A", frame_clocks[rate]));
    end
  endtask

  task automatic test_rate();
    int relock;
    start_traffic(90, '{40}, 30);

    // rate_sel alone, with mute low, must not move the clock
    rate_sel = 1;
    ticks(150);
    if (rate_ack !== 1'b0)
      fail($sformatf("cycle %0d: rate_ack %b moved while mute was low", cycle, rate_ack));
    rate_sel = 0;
    ticks(20);

    for (int round = 0; round < 20; round++) begin
      switch_rate_counted(1);
      expect_rate_word(1);
      if (round == 5) begin
        // capture asked for within the settle count, tagged with the new rate
        send_header(OP_CAPTURE, 24'h002);
        obs_path = 0;
        obs_delay = 2;
        expect_event({EV_CAPTURE_COMPLETE, 12'h0, 8'h02, 3'h0, 1'b1, 2'h0, 2'd0}, 32'hf000_ff13, 800,
                     "capture complete in mode B");
      end
      ticks(40 + $urandom_range(30));
      switch_rate_counted(0);
      expect_rate_word(0);
      ticks(40 + $urandom_range(30));
    end
    if (switches_counted != 40)
      fail($sformatf("%0d of 40 switches counted", switches_counted));
    $display("FIGURE relock_clocks %0d", relock_worst);
    $display("FIGURE relock_least_clocks %0d", relock_least);
    $display("FIGURE relock_from_select_clocks %0d", relock_select_worst);
    $display("FIGURE relock_from_select_least_clocks %0d", relock_select_least);
    $display("FIGURE relock_first_edges_open %0d", first_edges_open);
    $display("FIGURE switch_edges_judged %0d", switch_counts_judged);
    if (switch_counts_judged < 30)
      fail($sformatf("%0d of 40 switches judged in source edges, expected at least 30", switch_counts_judged));

    // capture asked for while muted waits for the mute to end
    mute = 1;
    ticks(10);
    send_header(OP_CAPTURE, 24'h301);
    ticks(60);
    mute = 0;
    obs_path = 3;
    obs_delay = 1;
    expect_event({EV_CAPTURE_COMPLETE, 12'h0, 8'h01, 3'h0, 1'b0, 2'h0, 2'd3}, 32'hf000_ff13, 800,
                 "capture complete after the mute");
    ticks(40);
  endtask

  task automatic test_reset_sample();
    int first;
    int offset;
    int expected;
    int relock;
    start_traffic(90, '{50, 51, 52}, 40);

    // rst_n alone in mode A, at its minimum length
    sample_reset(32, 40, -1, first);
    offset = first - release_cycle;
    $display("FIGURE reset_release_clocks %0d", offset);
    ticks(20);
    send_header(OP_SELECT_SET, 24'd51);
    new_tables(2);
    ticks(40);

    // A one-word packet in every cycle around the end of the reset: the first packet taken must
    // be in the same cycle as the first sample taken, and every later one must be taken too.
    fall_resets(0);
    while (!rst_high_seen || release_cycle <= model.reset_fall)
      tick();
    model.release_reset(release_cycle, 32, 40, -1);
    ready_percent = 100;
    probe_from = release_cycle + 28;
    probe_until = release_cycle + 44;
    probe_taken.delete();
    for (int slot = probe_from; slot < probe_until; slot++) begin
      cfg_at_cycle.push_back(slot);
      cfg_at_word.push_back(header(OP_SET_PARAM, 0, 24'(slot)));
    end
    for (int count = 0; count < 80 && model.reset_waiting; count++)
      tick();
    ticks(120);
    if (probe_taken.size() == 0)
      fail($sformatf("cycle %0d: no packet around the end of the reset was taken", cycle));
    else begin
      if (probe_taken[0] != model.reset_first)
        fail($sformatf("cycle %0d: first packet taken after reset was presented in cycle %0d, first sample in cycle %0d",
                       cycle, probe_taken[0], model.reset_first));
      foreach (probe_taken[index])
        if (index > 0 && probe_taken[index] <= probe_taken[index - 1])
          fail($sformatf("cycle %0d: probe reports out of order (%0d after %0d)",
                         cycle, probe_taken[index], probe_taken[index - 1]));
    end

    // The probe outruns the command FIFO, so its tail is dropped. A SET_PARAM makes two entries,
    // the engine command and its report, and the count takes every dropped entry, so each lost
    // report is counted once or twice and a kept report may still have lost its command.
    begin
      int counted = 0;
      int packets;
      int missing;
      foreach (event_word[index])
        if (event_word[index][31:24] == {EV_DROPPED, 4'd1})
          counted += event_word[index][15:0];
      while (take_event({EV_DROPPED, 4'd1, 24'h0}, 32'hff00_0000))
        ;
      if (probe_taken.size() > 0) begin
        packets = probe_until - probe_taken[0];
        missing = packets - probe_taken.size();
        if (counted < missing || counted > missing + packets)
          fail($sformatf("cycle %0d: of %0d packets from the end of the reset on, %0d were reported and %0d entries counted as dropped",
                         cycle, packets, probe_taken.size(), counted));
      end
    end
    probe_from = -1;
    ready_percent = 90;
    send_header(OP_SELECT_SET, 24'd50);
    new_tables(1);
    ticks(30);

    // a reset in each cycle of a report's crossing into the adaptation domain
    for (int offset_cycles = 0; offset_cycles < 6; offset_cycles++) begin
      model.reports_optional = 1;
      send_header(OP_SET_PARAM, 24'(offset_cycles));
      model.reports_optional = 0;
      ticks(offset_cycles);
      sample_reset(32, 40, -1, first);
      ticks(4);
      send_header(OP_SET_PARAM, 24'h100 | 24'(offset_cycles));
      drain_reports(100);
    end
    send_header(OP_SELECT_SET, 24'd51);
    new_tables(0);
    ticks(20);

    // reset during a capture: it is not completed, and the buffers come back free
    send_header(OP_CAPTURE, 24'h004);
    ticks(100);
    sample_reset(32, 40, -1, first);
    ticks(300);
    if (take_event({EV_CAPTURE_COMPLETE, 28'h0}, 32'hf000_0000))
      fail($sformatf("cycle %0d: capture reported complete across a sample reset", cycle));
    void'(take_event({EV_CAPTURE_ABORTED, 4'd3, 22'h0, 2'd0}, 32'hff00_0003));
    obs_path = 2;
    obs_delay = 1;
    send_header(OP_CAPTURE, 24'h201);
    expect_event({EV_CAPTURE_COMPLETE, 12'h0, 8'h01, 3'h0, 1'b0, 2'h0, 2'd2}, 32'hf000_ff13, 800,
                 "capture complete after a sample reset");

    // rst_n alone in mode B
    switch_rate(1, relock);
    expect_rate_word(1);
    ticks(30);
    send_header(OP_SELECT_SET, 24'd52);
    ticks(30);
    sample_reset(32, 40, -1, first);
    ticks(20);
    if (rate_ack !== 1'b1)
      fail($sformatf("cycle %0d: rate_ack %b after rst_n alone in mode B", cycle, rate_ack));
    send_header(OP_SELECT_SET, 24'd52);
    new_tables(1);
    ticks(40);

    // both resets together return the clock to A
    both_resets(first);
    ticks(30);
    if (rate_ack !== 1'b0)
      fail($sformatf("cycle %0d: rate_ack %b after both resets, expected 0", cycle, rate_ack));
    void'(take_event({EV_RATE_CHANGED, 27'h0, 1'b0}, 32'hf000_0001));
    send_header(OP_SELECT_SET, 24'd50);
    new_tables(1);
    ticks(40);

    // reset during a frame transfer: the loader sends the frame again
    begin
      logic [31:0] seen;
      bit done;
      request_fit(1, 4, 52);
      fit_capture(1, 4, 1);
      await_fit(1, 52, done, seen);
      model.frame_coming();
      model.set_unknown(52);
      ticks(30);
      sample_reset(32, 40, -1, first);
      model.frame_coming();
      await_frame_applied(52);
      select_fit(52);
      new_tables(1);
      ticks(40);
    end

    // The lanes' configuration buses keep their last address and data through rst_n, and the
    // reset must still leave the reset image in every shadow entry. A WRITE_TABLE cut short after
    // one entry leaves that entry on a lane's bus, each lane with another entry, so that every
    // entry of every lane is left on its bus once. After the reset an APPLY_TABLES alone must put
    // the reset image in use, which samples in that entry's bin show.
    for (int step = 0; step < TAPS * 16; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int place = (step + 12 * lane) % (TAPS * 16);
        logic [31:0] words [$];
        words.push_back(header(OP_WRITE_TABLE, 8, 24'(lane | (place / 16) << 2 | (place % 16 / 8) << 4)));
        for (int k = 0; k <= place % 8; k++)
          words.push_back({8'h0, 12'(1 + $urandom_range(1022)), 12'($urandom)});
        send(words, 0);
        ticks(PAYLOAD_GAP + 2);
        sample_bin[lane] = place % 16;
      end
      sample_reset(32, 40, -1, first);
      send_header(OP_APPLY_TABLES, 0);
      stimulus = 4;
      ticks(16);
      stimulus = 1;
      ticks(LATENCY);
    end
    ticks(20);
  endtask

  task automatic test_reset_adapt();
    int relock;
    start_traffic(100, '{60, 61, 62}, 40);

    // adp_rst_n alone in mid-traffic; the sample path must not notice, and set changes during
    // the reset and in the first cycle after it land at their count
    cfg_at_cycle.push_back(cycle + 8);
    cfg_at_word.push_back(header(OP_SELECT_SET, 0, 24'd61));
    adp_first_word = header(OP_SELECT_SET, 0, 24'd60);
    adp_first_pending = 1;
    adaptation_reset();
    ticks(10);
    send_header(OP_SELECT_SET, 24'd62);
    send_header(OP_SET_PARAM, 24'h321);
    settle_drops();
    if (adp_first_pending)
      fail("no cycle after adp_rst_n rose was seen");
    if (rate_ack !== 1'b0)
      fail($sformatf("cycle %0d: rate_ack %b after adp_rst_n alone", cycle, rate_ack));
    ticks(20);

    // a reset in each cycle of a report's crossing
    for (int offset_cycles = 0; offset_cycles < 8; offset_cycles++) begin
      model.reports_optional = 1;
      send_header(OP_SET_PARAM, 24'(offset_cycles));
      model.reports_optional = 0;
      ticks(offset_cycles);
      adaptation_reset();
      send_header(OP_SET_PARAM, 24'h200 | 24'(offset_cycles));
      settle_drops();
    end
    ticks(20);

    // resets around a capture's hand-over; the buffers must come back free each time
    for (int offset_cycles = 250; offset_cycles <= 274; offset_cycles += 8) begin
      send_header(OP_CAPTURE, 24'h009);
      ticks(offset_cycles);
      adaptation_reset();
      ticks(20);
    end
    settle_drops();
    while (take_event({EV_CAPTURE_COMPLETE, 12'h0, 8'h09, 6'h0, 2'd0}, 32'hf000_ff03)
           || take_event({EV_CAPTURE_ABORTED, 26'h0, 2'd0}, 32'hf000_0003))
      ;
    obs_path = 1;
    obs_delay = 2;
    send_header(OP_CAPTURE, 24'h102);
    expect_event({EV_CAPTURE_COMPLETE, 12'h0, 8'h02, 3'h0, 1'b0, 2'h0, 2'd1}, 32'hf000_ff13, 800,
                 "capture complete after resets at the hand-over");

    // rate in use survives an adaptation reset in mode B
    switch_rate(1, relock);
    expect_rate_word(1);
    ticks(20);
    adaptation_reset();
    settle_drops();
    if (rate_ack !== 1'b1)
      fail($sformatf("cycle %0d: rate_ack %b after adp_rst_n alone in mode B", cycle, rate_ack));
    void'(take_event({EV_RATE_CHANGED, 27'h0, 1'b1}, 32'hf000_0001));
    switch_rate(0, relock);
    expect_rate_word(0);
    ticks(20);

    // reset during a frame transfer: the receiver drops the frame, nothing is applied
    begin
      logic [31:0] seen;
      bit done;
      request_fit(2, 5, 61);
      await_fit(2, 61, done, seen);
      model.shadows_unknown();
      ticks(30);
      adaptation_reset();
      ticks(600);
      settle_drops();
      send_header(OP_SELECT_SET, 24'd61);
      new_tables(1);
      ticks(40);
    end
  endtask

  // COMMAND FIFO DROPS IN AN ADAPTATION RESET
  // adp_rst_n alone is held for 40 ns, and APPLY_TABLES packets go in at the given lane clocks after
  // the fall. Each packet must be reported or counted in a words-dropped word of source 1.
  localparam real DROP_HOLD_NS = 40.0;
  localparam int DROP_SETTLE = 200;     // lane clocks from the rise or the last packet to the verdict

  task automatic drop_point(string name, int offsets [$], int first_argument, output int counted);
    int fall;
    int heard_from;
    int drops_from;
    int reported;

    heard_from = apply_heard.size();
    drops_from = fifo_drops_heard;
    model.reports_optional = 1;
    fall = cycle + 1;
    foreach (offsets[index]) begin
      cfg_at_cycle.push_back(fall + offsets[index]);
      cfg_at_word.push_back(header(OP_APPLY_TABLES, 0, 24'(first_argument + index)));
    end
    tick();
    adp_rst_n = 0;
    adp_fall_ns = $realtime;
    engine.reset();
    fork
      begin
        #(DROP_HOLD_NS);
        adp_rst_n = 1;
      end
    join_none
    while (!adp_rst_n || cycle < fall + offsets[$])
      tick();
    ticks(DROP_SETTLE);
    model.reports_optional = 0;

    reported = 0;
    for (int index = heard_from; index < apply_heard.size(); index++)
      if (apply_heard[index] >= 24'(first_argument) && apply_heard[index] < 24'(first_argument + offsets.size()))
        reported++;
    counted = fifo_drops_heard - drops_from;
    if (reported + counted != offsets.size())
      fail($sformatf("cycle %0d: %s: %0d of %0d APPLY_TABLES packets reported and %0d counted as dropped by the command FIFO",
                     cycle, name, reported, offsets.size(), counted));
    while (take_event({EV_DROPPED, 4'd1, 24'h0}, 32'hff00_0000))
      ;
  endtask

  task automatic test_reset_drops();
    int counted;
    int counted_points = 0;
    int points = 0;
    start_traffic(100, '{70}, 40);

    // the two packets 20 and 23 ns after the fall
    drop_point("packets 20 and 23 ns after the fall", '{22, 25}, 24'h000123, counted);
    $display("FIGURE reset_drops_pair_counted %0d", counted);

    // one packet a point, from 8 lane clocks after the fall to 36 after the rise
    for (int offset = 8; offset <= 80; offset += 2) begin
      drop_point($sformatf("packet %0d lane clocks after the fall", offset), '{offset}, 24'h800000 | 24'(offset << 4),
                 counted);
      counted_points += counted;
      points++;
    end
    $display("FIGURE reset_drops_points %0d", points);
    $display("FIGURE reset_drops_points_counted %0d", counted_points);
  endtask

  // FIRST ACCESS AFTER EACH RESET
  // The counts of the interface document, in edges of the named clock after the reset input
  // changes. The bench drives its inputs on falling edges, so a value seen at the falling edge
  // after rising edge N is the value after edge N.
  localparam int SAMPLE_RELEASE_ADP = 3;    // clk_adp edges after rst_n rises
  localparam int SAMPLE_RELEASE_LANE = 34;  // then lane-clock edges, to leave reset
  localparam int STATUS_OFF_EDGE = 4;       // clk_adp edge after the fall from which sts_valid is low
  localparam int STATUS_FIRST_EDGE = 5;     // clk_adp edge after adp_rst_n rises with the first word
  localparam int RATE_OFF_EDGE = 4;         // clk_adp edge after both fall from which rate_ack is 0
  int exact_first = -1;

  // sts_valid (0) or rate_ack (1) after each of the next 'last' clk_adp edges, bit N after edge N.
  task automatic adp_values(int port, int last, output logic [15:0] values);
    values = '0;
    for (int index = 1; index <= last; index++) begin
      @(posedge clk_adp);
      @(negedge clk_adp);
      values[index] = port ? rate_ack : sts_valid;
    end
  endtask

  // Counts the edges from the rise of rst_n to the lane clock before the domain leaves reset and
  // tells the model the first sample.
  task automatic expect_release(bit lane_on_a);
    repeat (SAMPLE_RELEASE_ADP)
      @(posedge clk_adp);
    if (lane_on_a)
      repeat (SAMPLE_RELEASE_LANE - 1) @(posedge clk_a);
    else
      repeat (SAMPLE_RELEASE_LANE - 1) @(posedge clk_b);
    exact_first = cycle + 2;
    model.reset_expected = exact_first;
  endtask

  // Counts the release edges, then presents a SELECT_SET in the last cycle of the reset, which
  // must be ignored, and a WRITE_TABLE and an APPLY_TABLES from the first cycle that the domain
  // takes.
  task automatic schedule_first_access(bit lane_on_a, int set_number, int lane);
    logic [31:0] words [$];
    expect_release(lane_on_a);
    random_tables();
    words.push_back(header(OP_SELECT_SET, 0, 24'(set_number)));
    words.push_back(header(OP_WRITE_TABLE, 8, 24'(lane)));
    for (int k = 0; k < 8; k++)
      words.push_back({8'h0, bench_table[lane][0][k]});
    words.push_back(header(OP_APPLY_TABLES, 0, 24'h0));
    foreach (words[index]) begin
      cfg_at_cycle.push_back(exact_first - 1 + index);
      cfg_at_word.push_back(words[index]);
    end
  endtask

  // rst_n alone, or both resets, at the minimum length. The first sample taken must be the one
  // presented in the lane cycle after edge 34, and the first packet word the one of that cycle.
  task automatic first_access_reset(bit both, int set_number, int lane);
    string name = both ? "both" : (bench_rate ? "sample_b" : "sample_a");
    int reports_before;
    exact_first = -1;
    fall_resets(both, RELEASE_FIRST_ACCESS, set_number, lane);
    while (!rst_n)
      tick();
    if (both) begin
      engine.reset();
      bench_rate = 0;
      void_now = 1;
      tick();
      void_now = 0;
    end
    model.release_reset(release_cycle, 0, 1 << 20, -1);
    reports_before = reports_seen;
    for (int count = 0; count < 200 && model.reset_waiting; count++)
      tick();
    if (model.reset_waiting || exact_first < 0)
      fail($sformatf("cycle %0d: no valid output after %s", cycle, both ? "both resets" : "rst_n alone"));
    else
      $display("FIGURE first_sample_%0s_clocks %0d", name, model.reset_first - release_cycle);
    ticks(LATENCY + 20);
    drain_reports(200);
    if (reports_seen - reports_before < 2)
      fail($sformatf("cycle %0d: %0d reports of the first packets after %s, expected those of WRITE_TABLE and APPLY_TABLES",
                     cycle, reports_seen - reports_before, both ? "both resets" : "rst_n alone"));
  endtask

  task automatic test_first_access();
    logic [15:0] values;
    logic [15:0] data_values;
    int relock;
    start_traffic(100, '{70, 71}, 40);

    // rst_n alone in mode A, then in mode B
    first_access_reset(0, 71, 1);
    ticks(20);
    switch_rate(1, relock);
    expect_rate_word(1);
    send_header(OP_SELECT_SET, 24'd70);
    ticks(30);
    first_access_reset(0, 71, 2);
    if (rate_ack !== 1'b1)
      fail($sformatf("cycle %0d: rate_ack %b after rst_n alone in mode B", cycle, rate_ack));
    ticks(20);

    // adp_rst_n alone during a switch to A. A report held with sts_ready low stays on the port
    // until edge 4 after the fall. The switch completes in the reset, so the rate word is the
    // first word, offered in the cycle after edge 3 from the rise and on the port from edge 5.
    ready_percent = 0;
    send_header(OP_SET_PARAM, 24'h806);
    ticks(40);
    if (sts_valid !== 1'b1)
      fail($sformatf("cycle %0d: no status word held with sts_ready low", cycle));
    mute = 1;
    void_now = 1;
    ticks(8);
    model.reports_lost_from(cycle - 100);
    model.reports_optional = 1;
    rate_sel = 0;
    adp_rst_n = 0;
    adp_fall_ns = $realtime;
    engine.reset();
    adp_values(0, STATUS_OFF_EDGE + 1, values);
    if (values[STATUS_OFF_EDGE - 1] !== 1'b1 || values[STATUS_OFF_EDGE] !== 1'b0)
      fail($sformatf("cycle %0d: sts_valid after clk_adp edges 5 down to 1 from the fall of adp_rst_n %b, expected low from edge %0d",
                     cycle, values[5:1], STATUS_OFF_EDGE));
    fork
      begin
        #(RESET_NS);
      end
      begin
        while (rate_ack !== 1'b0)
          @(negedge clk_adp);
        repeat (4)
          @(negedge clk_adp);
      end
    join
    ready_percent = 100;
    adp_rst_n = 1;
    for (int index = 1; index <= STATUS_FIRST_EDGE; index++) begin
      @(posedge clk_adp);
      @(negedge clk_adp);
      values[index] = sts_valid;
      if (index == STATUS_FIRST_EDGE && sts_valid === 1'b1 && sts_data !== {EV_RATE_CHANGED, 27'h0, 1'b0})
        fail($sformatf("cycle %0d: first status word after adp_rst_n %08h, expected the rate word %08h",
                       cycle, sts_data, {EV_RATE_CHANGED, 27'h0, 1'b0}));
    end
    if (values[STATUS_FIRST_EDGE - 1:1] !== '0 || values[STATUS_FIRST_EDGE] !== 1'b1)
      fail($sformatf("cycle %0d: sts_valid after clk_adp edges 5 down to 1 from the rise of adp_rst_n %b, expected high from edge %0d",
                     cycle, values[5:1], STATUS_FIRST_EDGE));
    bench_rate = 0;
    tick();
    tick();
    void_now = 0;
    mute = 0;
    model.reports_optional = 0;
    ticks(50);
    void'(take_event({EV_RATE_CHANGED, 27'h0, 1'b0}, 32'hf000_0001));
    settle_drops();

    // The first lane cycle after adp_rst_n rises takes a set change at its count.
    adp_first_word = header(OP_SELECT_SET, 0, 24'd71);
    adp_first_pending = 1;
    adaptation_reset();
    settle_drops();
    if (adp_first_pending)
      fail("no cycle after adp_rst_n rose was seen");
    ticks(20);

    // Both resets from mode B with a word held: rate_ack is 0 from edge 4 after the fall, the
    // port is empty from edge 4, and no word follows the release.
    switch_rate(1, relock);
    expect_rate_word(1);
    send_header(OP_SELECT_SET, 24'd70);
    ticks(30);
    ready_percent = 0;
    send_header(OP_SET_PARAM, 24'h805);
    ticks(40);
    model.reports_lost_from(cycle - 100);
    fork
      first_access_reset(1, 70, 3);
      begin
        @(negedge rst_n);
        fork
          adp_values(1, RATE_OFF_EDGE + 1, values);
          adp_values(0, STATUS_OFF_EDGE + 1, data_values);
        join
        if (values[RATE_OFF_EDGE - 1] !== 1'b1 || values[RATE_OFF_EDGE] !== 1'b0)
          fail($sformatf("cycle %0d: rate_ack after clk_adp edges 5 down to 1 from the fall of both resets %b, expected 0 from edge %0d",
                         cycle, values[5:1], RATE_OFF_EDGE));
        if (data_values[STATUS_OFF_EDGE - 1] !== 1'b1 || data_values[STATUS_OFF_EDGE] !== 1'b0)
          fail($sformatf("cycle %0d: sts_valid after clk_adp edges 5 down to 1 from the fall of both resets %b, expected low from edge %0d",
                         cycle, data_values[5:1], STATUS_OFF_EDGE));
        @(posedge rst_n);
        ready_percent = 100;
        adp_values(0, 12, values);
        if (values !== '0)
          fail($sformatf("cycle %0d: sts_valid %b after clk_adp edges 12 down to 1 from the release of both resets, expected no word",
                         cycle, values[12:1]));
      end
    join
    if (rate_ack !== 1'b0)
      fail($sformatf("cycle %0d: rate_ack %b after both resets", cycle, rate_ack));
    ticks(40);
  endtask

  // RESET SWEEPS
  // Each point starts one reset of the given kind at a later cycle of a transfer between clocks,
  // at the minimum length, and judges what the specification gives for that point.
  localparam int KIND_SAMPLE = 0;       // rst_n alone
  localparam int KIND_ADAPT = 1;        // adp_rst_n alone
  localparam int KIND_BOTH = 2;
  string kind_name [3] = '{"rst_n", "adp_rst_n", "both resets"};

  function automatic void flush_events(bit [3:0] event_kind);
    for (int index = event_word.size() - 1; index >= 0; index--)
      if (event_word[index][31:28] == event_kind) begin
        event_word.delete(index);
        event_cycle.delete(index);
      end
  endfunction

  task automatic reset_point(int kind);
    int first;
    case (kind)
      KIND_SAMPLE: sample_reset(32, 40, -1, first);
      KIND_ADAPT: adaptation_reset();
      default: both_resets(first);
    endcase
  endtask

  // Capture hand-over. No ADAPT waits, so the engine reports the capture as complete and
  // releases the buffers at once. A reset before the hand-over loses the capture unreported, and
  // one after the report leaves it reported, so over the points the count of complete words must
  // step once from 0 to 1. The clocks drift against each other from point to point, so either
  // outcome is allowed within HANDOVER_SPREAD lane clocks of the first reported point, which
  // covers the two-stage synchronizers on clk_adp. After every point the buffers must be free
  // for a new capture.
  localparam int HANDOVER_SPREAD = 4;

  task automatic capture_point(int kind, int offset, output int words);
    int words_from;
    send_header(OP_CAPTURE, 24'h009);
    words_from = capture_words;
    ticks(offset);
    reset_point(kind);
    ticks(400);
    words = capture_words - words_from;
    flush_events(EV_CAPTURE_COMPLETE);
    flush_events(EV_CAPTURE_ABORTED);
    flush_events(EV_DROPPED);
    send_header(OP_CAPTURE, 24'h104);
    expect_event({EV_CAPTURE_COMPLETE, 12'h0, 8'h04, 3'h0, 1'b0, 2'h0, 2'd1}, 32'hf000_ff13, 800,
                 $sformatf("capture complete after %s at point %0d of the hand-over", kind_name[kind], offset));
    flush_events(EV_CAPTURE_COMPLETE);
  endtask

  task automatic test_sweep_capture();
    int arrival;
    int packet_end;
    stimulus = 1;
    ready_percent = 100;
    model.reports_optional = 1;
    ticks(20);

    send_header(OP_CAPTURE, 24'h009);
    packet_end = cycle;
    expect_event({EV_CAPTURE_COMPLETE, 12'h0, 8'h09, 6'h0, 2'd0}, 32'hf000_ff03, 800, "capture complete");
    arrival = cycle - packet_end;
    $display("FIGURE capture_report_clocks %0d", arrival);
    ticks(40);

    for (int kind = KIND_SAMPLE; kind <= KIND_BOTH; kind++) begin
      int boundary = -1;
      for (int offset = arrival - 28; offset <= arrival + 4; offset++) begin
        int words;
        capture_point(kind, offset, words);
        if (words > 1)
          fail($sformatf("cycle %0d: %0d capture complete words for one capture, %s at point %0d",
                         cycle, words, kind_name[kind], offset));
        else if (words == 1 && boundary < 0)
          boundary = offset;
        else if (words == 0 && boundary >= 0 && offset >= boundary + HANDOVER_SPREAD)
          fail($sformatf("cycle %0d: %s at point %0d lost a capture that point %0d reported",
                         cycle, kind_name[kind], offset, boundary));
      end
      if (boundary < 0)
        fail($sformatf("cycle %0d: no point of the %s sweep reported its capture", cycle, kind_name[kind]));
      else if (boundary == arrival - 28)
        fail($sformatf("cycle %0d: the first point of the %s sweep already reported its capture", cycle, kind_name[kind]));
      $display("FIGURE capture_sweep_step_%0d %0d", kind, boundary - arrival);
    end
  endtask

  // Rate switch. The reset starts 0.625 ns later at each point, from rate_sel moving until past
  // rate_ack, so every cycle of clk_adp, clk_a and clk_b in the switch is hit. A reset of one side
  // lets the switch complete, and the last rate word that the host took must name the rate in use.
  // The status unit enters adp_rst_n at the third clk_adp edge after the fall and discards the
  // words that it holds, so a rate word offered before that, when rate_ack changed at the second
  // edge or earlier, may be lost. Both resets return the clock to A with no rate word after them.
  localparam int SWITCH_POINTS = 48;
  int switch_words_lost = 0;

  task automatic switch_point(int kind, int point);
    bit target = !bench_rate;
    bit final_rate = (kind == KIND_BOTH) ? 1'b0 : target;
    int words_before;
    int first;
    mute = 1;
    void_now = 1;
    ticks(8);
    rate_sel = target;
    adp_edges = -100000;
    #(0.625 * point);
    words_before = rate_words;
    if (kind != KIND_ADAPT)
      model.begin_reset(cycle + 1, 1);
    if (kind != KIND_SAMPLE) begin
      adp_rst_n = 0;
      adp_fall_ns = $realtime;
      adp_edges = 0;
      engine.reset();
    end
    if (kind != KIND_ADAPT)
      rst_n = 0;
    if (kind == KIND_BOTH)
      rate_sel = 0;
    #(RESET_NS);
    rst_n = 1;
    adp_rst_n = 1;
    words_before = (kind == KIND_BOTH) ? rate_words : words_before;
    for (int count = 0; count < 400 && rate_ack !== final_rate; count++)
      tick();
    if (rate_ack !== final_rate) begin
      fail($sformatf("cycle %0d: rate_ack %b after %s at point %0d of a switch to %s, expected %0d",
                     cycle, rate_ack, kind_name[kind], point, target ? "B" : "A", final_rate));
      return;
    end
    bench_rate = final_rate;
    tick();
    tick();
    void_now = 0;
    mute = 0;
    if (kind != KIND_ADAPT) begin
      model.release_reset(release_cycle, 0, 200, -1);
      for (int count = 0; count < 300 && model.reset_waiting; count++)
        tick();
      if (model.reset_waiting)
        fail($sformatf("cycle %0d: no valid output after %s at point %0d of a switch", cycle, kind_name[kind], point));
    end
    ticks(120);
    if (kind == KIND_BOTH) begin
      if (rate_words != words_before)
        fail($sformatf("cycle %0d: %0d rate words after both resets at point %0d", cycle,
                       rate_words - words_before, point));
    end else if (kind == KIND_ADAPT && rate_ack_edge <= 2 && rate_heard !== rate_ack)
      switch_words_lost++;
    else if (rate_heard !== rate_ack)
      fail($sformatf("cycle %0d: after %s at point %0d of a switch to %s the last rate word names %s, rate_ack %b (%0d words)",
                     cycle, kind_name[kind], point, target ? "B" : "A", rate_heard ? "B" : "A", rate_ack,
                     rate_words - words_before));
    flush_events(EV_RATE_CHANGED);
    flush_events(EV_DROPPED);
    ticks(20);
  endtask

  task automatic test_sweep_switch();
    stimulus = 1;
    ready_percent = 100;
    model.reports_optional = 1;
    new_tables(1);
    ticks(30);
    for (int kind = KIND_SAMPLE; kind <= KIND_BOTH; kind++)
      for (int point = 0; point < SWITCH_POINTS; point++)
        switch_point(kind, point);
    $display("FIGURE switch_sweep_points %0d", 3 * SWITCH_POINTS);
    $display("FIGURE switch_sweep_words_discarded %0d", switch_words_lost);
  endtask

  // Frame transfer. rst_n alone aborts the transfer on both sides, and the loader sends the frame
  // again from its header, so one fit feeds every point: each point starts one lane clock later
  // after the sample domain left reset than the point before, and so meets the restarted
  // transfer one cycle further on. No point may apply part of a frame (the model judges every
  // output against the reset image or the fit), and the frame is reported applied at most once.
  // The points go on past the end of a whole transfer. The first point after the frame's end
  // comes within a few cycles of it, so the reset takes back the apply and loses the report
  // with the command FIFO. The fitted set has then reached the coupling memory, which no reset
  // clears, and a SELECT_SET of it must give the fit's coefficients.
  localparam int FRAME_WORDS = 4 * TAPS * 16 + 8 + 1;
  localparam int FRAME_POINTS = 900;

  // Counts the release edges and marks the lane-clock edge at which the sample domain leaves
  // reset.
  task automatic count_release(bit lane_on_a);
    expect_release(lane_on_a);
    if (lane_on_a)
      @(posedge clk_a);
    else
      @(posedge clk_b);
    point_released = 1;
  endtask

  int frame_words_applied = 0;
  int release_adp_edge = 0;             // clk_adp edges counted when the sample domain left reset

  // rst_n alone from the next lane cycle, or from this one, which aborts the frame in flight; the
  // model takes the frame as coming again. Returns at the lane-clock edge at which the sample domain leaves reset.
  task automatic restart_frame(int set_number, bit at_once = 0);
    if (at_once) begin
      model.begin_reset(cycle, 0);
      drop_resets(0, RELEASE_COUNTED, 0, 0);
    end else
      fall_resets(0, RELEASE_COUNTED);
    while (!rst_high_seen || release_cycle <= model.reset_fall)
      frame_tick(set_number);
    model.release_reset(release_cycle, 0, 1 << 20, -1);
    model.frame_coming();
    while (!point_released)
      frame_tick(set_number);
    release_adp_edge = adp_edges;
  endtask

  task automatic frame_tick(int set_number);
    tick();
    if (take_event({EV_FRAME_APPLIED, 19'h0, 7'(set_number), 2'd0}, 32'hf000_01fd)) begin
      frame_words_applied++;
      if (frame_words_applied == 1)
        model.frame_applied(cycle, set_number);
      else
        fail($sformatf("cycle %0d: frame of set %0d reported applied %0d times", cycle, set_number, frame_words_applied));
    end
  endtask

  // Traffic, sets 80 and 82, and one fit on path 1 into set 82 whose frame is on its way.
  task automatic start_frame_fit(output bit done);
    logic [31:0] seen;
    start_traffic(100, '{80, 82}, 30);
    request_fit(1, 4, 82);
    fit_capture(1, 4, 1);
    await_fit(1, 82, done, seen);
    if (!done)
      return;
    model.frame_coming();
    model.set_unknown(82);
    model.fit_shown = 0;
    frame_words_applied = 0;
  endtask

  task automatic test_sweep_frame();
    bit done;
    int points = 0;
    int shown_at = -1;
    start_frame_fit(done);
    if (!done)
      return;

    for (int point = 0; point < FRAME_POINTS && frame_words_applied == 0 && !model.fit_shown; point++) begin
      for (int count = 0; count < point && frame_words_applied == 0 && !model.fit_shown; count++)
        frame_tick(82);
      if (frame_words_applied > 0 || model.fit_shown)
        break;
      points++;
      restart_frame(82);
    end
    for (int count = 0; count < 2000 && frame_words_applied == 0; count++)
      frame_tick(82);
    $display("FIGURE frame_sweep_points %0d", points);
    if (points < FRAME_WORDS)
      fail($sformatf("cycle %0d: the frame was applied after %0d points, fewer than its %0d words", cycle, points,
                     FRAME_WORDS));
    if (model.fit_shown && frame_words_applied == 0)
      fail($sformatf("cycle %0d: the frame's tables are in use but it was never reported applied", cycle));
    if (frame_words_applied == 0 && !model.fit_shown) begin
      $display("frame sweep: no apply seen after %0d points, so set 82 must hold the fit", points);
      $display("FIGURE frame_sweep_applied 0");
      model.set_known[82] = 1;
      model.set_fitted[82] = 1;
      model.fit_switch = 0;
    end else
      $display("FIGURE frame_sweep_applied 1");
    select_fit(82);
    ticks(40);
  endtask

  // Frame reset at the end of its transfer. test=sweep_frame loses the frame at the first point
  // whose rst_n meets the loader's last word on its way into the update FIFO (point 827 on the
  // RTL of ef79334). The loader puts that word in at the clk_adp edge 3 FRAME_WORDS after the
  // sample domain leaves reset, since the write side sees the lane side's clear end two edges
  // after the release and each word takes three edges. rst_n reaches the loader's clear at the
  // fourth clk_adp edge after it falls. So a first reset restarts the frame from a release edge
  // that the bench sees, and the second falls in the first lane cycle after clk_adp edge
  // 3 FRAME_WORDS - 4 from that edge: the last word still goes in, and the lane side's clear
  // follows it. The frame must then be applied after the reset, sent again, or be reported
  // discarded; it must not be lost. +adp_edges=N moves the second reset to edge N.
  task automatic test_frame_reset();
    bit done;
    int fall_edge = 3 * FRAME_WORDS - 4;
    int point;
    int discarded = 0;
    void'($value$plusargs("adp_edges=%d", fall_edge));
    start_frame_fit(done);
    if (!done)
      return;

    restart_frame(82);
    point = cycle;
    while (adp_edges - release_adp_edge < fall_edge)
      frame_tick(82);
    point = cycle - point - 1;
    $display("FIGURE frame_reset_point %0d", point);
    restart_frame(82, 1);

    for (int count = 0; count < 2000 && frame_words_applied == 0 && discarded == 0; count++) begin
      frame_tick(82);
      if (take_event({EV_FRAME_DISCARDED, 19'h0, 7'd82, 2'd0}, 32'hf000_01fc))
        discarded++;
    end
    ticks(40);
    if (frame_words_applied == 0 && discarded == 0)
      fail($sformatf("cycle %0d: rst_n at lane clock %0d of the restarted transfer (clk_adp edge %0d) lost the frame of set 82: neither applied nor reported discarded",
                     cycle, point, fall_edge));
    if (model.fit_shown && frame_words_applied == 0)
      fail($sformatf("cycle %0d: the frame's tables are in use but it was never reported applied", cycle));
    $display("FIGURE frame_reset_applied %0d", frame_words_applied);
    $display("FIGURE frame_reset_discarded %0d", discarded);
    if (discarded > 0) begin
      // a discarded frame changes neither the tables nor the set
      model.set_known[82] = 1;
      ticks(60);
      send_header(OP_SELECT_SET, 24'd82);
      ticks(60);
    end else if (frame_words_applied > 0)
      select_fit(82);
    ticks(40);
  endtask

  // Frame transfer under adp_rst_n alone. The reset takes the engine and the loader with it, so
  // each point needs a fit of its own. The inputs are idle while the capture records, so every
  // fit sees the same capture and gives the same frame, which the bench rebuilds once. Each
  // point restores the same tables, fits, and starts the reset one lane clock later after the
  // fit-done word than the point before. A reset before the frame's end drops the frame with no
  // apply, and one after it leaves the frame applied: the model judges every output against the
  // tables in use or the fit's, so part of a frame cannot pass, and over the points the outcome
  // must step once from dropped to applied, with either allowed within HANDOVER_SPREAD lane
  // clocks of the first applied point.
  int adapt_frame_points = 900;
  int adapt_frame_from = 0;

  task automatic frame_adapt_point(int offset, bit rebuild, output bit applied);
    int outcome;
    frame_fit_point(KIND_ADAPT, offset, rebuild, applied, outcome);
  endtask

  // One fit of path 2 into set 84 and one reset of 'kind' 'offset' lane clocks after its fit-done
  // word. With both resets, set 84 is written before the fit, and 'outcome' tells what it holds
  // after the reset (classify_set).
  task automatic frame_fit_point(int kind, int offset, bit rebuild, output bit applied, output int outcome);
    logic [31:0] seen;
    bit done;
    int first;
    outcome = -1;
    if (kind == KIND_BOTH)
      write_set(84, 0);
    load_tables(0);
    send_header(OP_APPLY_TABLES, 0);
    ticks(LATENCY + 4);
    stimulus = 0;
    ticks(LATENCY + 4);
    request_fit(2, 3, 84);
    if (rebuild)
      fit_capture(2, 3, 1);
    else
      while (cycle <= model.capture_end + START_LATEST + CAPTURE_SAMPLES + LATENCY + 3)
        tick();
    stimulus = 1;
    await_fit(2, 84, done, seen);
    if (!done) begin
      applied = 0;
      return;
    end
    model.frame_coming();
    model.set_unknown(84);
    model.fit_shown = 0;
    frame_words_applied = 0;
    for (int count = 0; count < offset; count++)
      frame_tick(84);
    if (kind == KIND_BOTH) begin
      // The engine and the loader go with both resets, so nothing of the frame may come after
      // them, and the lanes start again from the reset image. The status monitor takes no word
      // from the fall of adp_rst_n until after its release, so a report that arrived up to the
      // cycle of the fall, while the bench was starting the resets, is the frame applied before
      // them: it counts as applied, and the reset image replaces it in the model. A report that
      // arrives after the fall fails.
      both_resets(first);
      model.fit_switch = 0;
      for (int count = 0; count < 1500; count++) begin
        int arrived;
        tick();
        while (take_event_at({EV_FRAME_APPLIED, 28'h0}, 32'hf000_0000, arrived))
          if (arrived <= model.reset_fall)
            frame_words_applied++;
          else
            fail($sformatf("cycle %0d: a frame reported applied in cycle %0d, after both resets fell in cycle %0d at point %0d",
                           cycle, arrived, model.reset_fall, offset));
      end
      if (frame_words_applied > 1)
        fail($sformatf("cycle %0d: frame of set 84 reported applied %0d times at point %0d", cycle, frame_words_applied,
                       offset));
    end else begin
      adaptation_reset();
      for (int count = 0; count < 1500; count++)
        frame_tick(84);
      // The frame's applied word, offered while adp_rst_n holds the command FIFO's lane side, is
      // dropped and counted.
      if (model.fit_shown && frame_words_applied == 0)
        drops_allowed++;
    end
    settle_drops();
    applied = frame_words_applied > 0 || model.fit_shown;
    if (kind == KIND_BOTH)
      classify_set(84, outcome);
  endtask

  // Selects set 'number', which the model takes as unknown, and tells from the outputs whether it
  // holds the words written last (0) or a fit candidate's coefficients (1), or neither (-1), which
  // would be part of a set. Set 85 then takes over again.
  function automatic bit outputs_under(logic [31:0] coefficients [LANES][2]);
    logic [31:0] data [LANES];
    logic [31:0] z [LANES];
    bit valid [LANES];
    bit known [LANES];
    logic [31:0] kept [LANES][2];
    bit kept_known [LANES][2];
    bit same = 1;
    kept = model.coef_active;
    kept_known = model.coef_known;
    model.coef_active = coefficients;
    foreach (kept_known[lane, side])
      model.coef_known[lane][side] = 1;
    model.expected_outputs(cycle - LATENCY, data, valid, known, z);
    model.coef_active = kept;
    model.coef_known = kept_known;
    for (int lane = 0; lane < LANES; lane++)
      if (known[lane] && dac_seen[lane][cycle % 256] != (valid[lane] ? data[lane] : 32'h0))
        same = 0;
    return same;
  endfunction

  task automatic classify_set(int number, output int outcome);
    logic [31:0] written [LANES][2];
    logic [31:0] fitted [LANES][2];
    bit written_holds = 1;
    bit fit_holds [CANDIDATES];
    for (int k = 0; k < 8; k++)
      written[k / 2][k % 2] = model.set_coef[number][k];
    for (int candidate = 0; candidate < CANDIDATES; candidate++)
      fit_holds[candidate] = candidate < model.fit_count && model.fit_live[candidate];
    model.set_known[number] = 0;
    send_header(OP_SELECT_SET, 24'(number));
    ticks(LATENCY + 12);
    for (int count = 0; count < 64; count++) begin
      tick();
      written_holds &= outputs_under(written);
      for (int candidate = 0; candidate < model.fit_count; candidate++)
        if (fit_holds[candidate]) begin
          fitted = model.fit_coef[candidate];
          fit_holds[candidate] &= outputs_under(fitted);
        end
    end
    outcome = written_holds ? 0 : -1;
    for (int candidate = 0; candidate < model.fit_count; candidate++)
      if (fit_holds[candidate] && !written_holds)
        outcome = 1;
    send_header(OP_SELECT_SET, 24'd85);
    ticks(LATENCY + 12);
  endtask

  task automatic test_sweep_frame_adapt();
    int first_applied = -1;
    int dropped = 0;
    int kept = 0;
    void'($value$plusargs("points=%d", adapt_frame_points));
    void'($value$plusargs("from=%d", adapt_frame_from));
    stimulus = 1;
    ready_percent = 100;
    random_tables();
    obs_path = 2;
    obs_delay = 3;
    for (int offset = adapt_frame_from; offset < adapt_frame_from + adapt_frame_points; offset++) begin
      bit applied;
      frame_adapt_point(offset, offset == adapt_frame_from, applied);
      if (applied) begin
        kept++;
        if (first_applied < 0)
          first_applied = offset;
      end else begin
        dropped++;
        if (first_applied >= 0 && offset >= first_applied + HANDOVER_SPREAD)
          fail($sformatf("cycle %0d: adp_rst_n at point %0d dropped a frame that point %0d applied", cycle, offset,
                         first_applied));
      end
      if (trace)
        $display("frame sweep point %0d: %s", offset, applied ? "applied" : "dropped");
    end
    $display("FIGURE adapt_frame_dropped %0d", dropped);
    $display("FIGURE adapt_frame_applied %0d", kept);
    $display("FIGURE adapt_frame_step %0d", first_applied);
    if (first_applied < 0)
      fail("no point of the adp_rst_n frame sweep applied its frame");
    else if (first_applied == adapt_frame_from)
      fail("the first point of the adp_rst_n frame sweep already applied its frame");
  endtask

  // Frame transfer under both resets together. They take the engine and the loader, and the
  // lanes' tables, so each point needs a fit of its own, and no apply may follow the reset. What
  // lasts is the fitted set, which the receiver writes into the coupling memory at the frame's
  // end and which no reset clears. Each point writes set 84 first, fits into it and starts both
  // resets one lane clock later after the fit-done word than the point before. A SELECT_SET of
  // set 84 after the reset must then show it whole, as written or as fitted, and over the points
  // the outcome must step once from written to fitted, with either allowed within
  // HANDOVER_SPREAD lane clocks of the first fitted point.
  int both_frame_points = 900;
  int both_frame_from = 0;

  task automatic test_sweep_frame_both();
    int first_fitted = -1;
    int kept = 0;
    int fitted = 0;
    void'($value$plusargs("points=%d", both_frame_points));
    void'($value$plusargs("from=%d", both_frame_from));
    stimulus = 1;
    ready_percent = 100;
    random_tables();
    write_set(85, 0);
    send_header(OP_SELECT_SET, 24'd85);
    obs_path = 2;
    obs_delay = 3;
    for (int offset = both_frame_from; offset < both_frame_from + both_frame_points; offset++) begin
      bit applied;
      int outcome;
      frame_fit_point(KIND_BOTH, offset, offset == both_frame_from, applied, outcome);
      if (outcome < 0)
        fail($sformatf("cycle %0d: after both resets at point %0d set 84 holds neither its written nor its fitted coefficients",
                       cycle, offset));
      else if (outcome == 1) begin
        fitted++;
        if (first_fitted < 0)
          first_fitted = offset;
      end else begin
        kept++;
        if (first_fitted >= 0 && offset >= first_fitted + HANDOVER_SPREAD)
          fail($sformatf("cycle %0d: both resets at point %0d kept the written set 84 where point %0d left the fit",
                         cycle, offset, first_fitted));
      end
      if (trace)
        $display("frame sweep point %0d: set 84 outcome %0d (0 written, 1 fitted)", offset, outcome);
    end
    $display("FIGURE both_frame_written %0d", kept);
    $display("FIGURE both_frame_fitted %0d", fitted);
    $display("FIGURE both_frame_step %0d", first_fitted);
    if (first_fitted < 0)
      fail("no point of the both-reset frame sweep left the fitted set");
    else if (first_fitted == both_frame_from)
      fail("the first point of the both-reset frame sweep already left the fitted set");
  endtask

  // STATUS WORD ORDER AT THE PORTS
  // The rate word is offered in the clk_adp cycle that starts at the edge at which rate_ack
  // changes, so with sts_ready high and no word ahead of it, it is on sts_data after the second
  // edge after that one. A burst of one-word malformed packets keeps the command FIFO offering
  // a report in every cycle, and the bench moves the burst against the switch from point to
  // point. A report offered in the same cycle goes ahead of the rate word, which is then on the
  // port after the third edge, with the report after the second. The command FIFO's words pass
  // straight through an empty queue, so no other word can stand there.
  localparam int ORDER_POINTS = 48;
  localparam int ORDER_BURST = 24;
  bit order_on = 0;
  logic order_valid [$];
  logic [31:0] order_data [$];
  logic order_rate [$];

  always @(negedge clk_adp)
    if (order_on) begin
      order_valid.push_back(sts_valid);
      order_data.push_back(sts_data);
      order_rate.push_back(rate_ack);
    end

  function automatic bit fifo_word(logic [31:0] word);
    return word[31:28] == EV_ERROR || word[31:24] == {EV_DROPPED, 4'd1};
  endfunction

  task automatic test_status_order();
    int relock;
    int together = 0;
    int alone = 0;
    stimulus = 1;
    ready_percent = 100;
    new_tables(1);
    ticks(30);
    for (int point = 0; point < ORDER_POINTS; point++) begin
      int change = -1;
      int rate_word = -1;
      mute = 1;
      void_now = 1;
      ticks(8);
      order_valid.delete();
      order_data.delete();
      order_rate.delete();
      order_on = 1;
      model.reports_optional = 1;
      for (int count = 0; count < ORDER_BURST; count++) begin
        cfg_queue.push_back(header(4'h0, 0, 24'h0));
        cfg_gap.push_back(0);
      end
      ticks(point);
      rate_sel = 1;
      for (int count = 0; count < 400 && rate_ack !== 1'b1; count++)
        tick();
      bench_rate = 1;
      tick();
      tick();
      void_now = 0;
      mute = 0;
      while (cfg_queue.size() > 0)
        tick();
      ticks(60);
      order_on = 0;
      model.reports_optional = 0;
      foreach (order_rate[index])
        if (change < 0 && order_rate[index] === 1'b1)
          change = index;
      for (int index = (change < 0) ? 0 : change; index < order_valid.size(); index++)
        if (rate_word < 0 && order_valid[index] && order_data[index] == {EV_RATE_CHANGED, 27'h0, 1'b1})
          rate_word = index;
      if (change < 0 || rate_word < 0)
        fail($sformatf("cycle %0d: point %0d, no rate_ack change or no rate word at the port", cycle, point));
      else if (rate_word - change == 3 && order_valid[change + 2] && fifo_word(order_data[change + 2]))
        together++;
      else if (rate_word - change == 2)
        alone++;
      else
        fail($sformatf("cycle %0d: point %0d, rate word on the port %0d clk_adp edges after rate_ack changed, after %08h",
                       cycle, point, rate_word - change, order_data[rate_word - 1]));
      flush_events(EV_RATE_CHANGED);
      flush_events(EV_DROPPED);
      drain_reports(100);
      ticks(20);
      switch_rate(0, relock);
      expect_rate_word(0);
      ticks(20);
    end
    $display("FIGURE status_order_together %0d", together);
    $display("FIGURE status_order_alone %0d", alone);
    if (together == 0)
      fail("no point showed a command-FIFO word queued ahead of a rate word offered in the same clk_adp cycle");
    if (alone == 0)
      fail("no point offered the rate word alone");

    // The words-dropped report against the command FIFO. With sts_ready low from an empty
    // stream, a burst fills the six places and the rest are dropped. Once sts_ready rises, one
    // place frees in each cycle while the command FIFO still offers a word in every cycle, and
    // the report must take each place ahead of that word, which is dropped and counted in the
    // next report. So after the six words held, the port gives reports alone, each after the
    // first with a count of one, for as long as the burst lasts.
    ticks(40);
    ready_percent = 0;
    ticks(8);
    taken_words.delete();
    taken_on = 1;
    model.reports_optional = 1;
    for (int count = 0; count < 64; count++) begin
      cfg_queue.push_back(header(4'h0, 0, 24'h0));
      cfg_gap.push_back(0);
    end
    ticks(24);
    ready_percent = 100;
    while (cfg_queue.size() > 0)
      tick();
    ticks(80);
    taken_on = 0;
    model.reports_optional = 0;
    begin
      int run = 0;
      for (int index = 0; index < 6 && index < taken_words.size(); index++)
        if (!fifo_word(taken_words[index]))
          fail($sformatf("cycle %0d: word %0d taken after sts_ready rose is %08h, expected a held command-FIFO word",
                         cycle, index, taken_words[index]));
      for (int index = 6; index < taken_words.size() && taken_words[index][31:24] == {EV_DROPPED, 4'd2}; index++) begin
        if (index > 6 && taken_words[index][15:0] != 16'd1)
          fail($sformatf("cycle %0d: report %0d after the six held counts %0d dropped words, expected 1",
                         cycle, run, taken_words[index][15:0]));
        run++;
      end
      $display("FIGURE status_order_reports %0d", run);
      if (run < 10)
        fail($sformatf("cycle %0d: %0d words-dropped reports in a row after the six held (next %08h), expected one a cycle while the burst lasts",
                       cycle, run, (taken_words.size() > 6 + run) ? taken_words[6 + run] : 32'h0));
    end
    flush_events(EV_DROPPED);
    drain_reports(200);
  endtask

  // START STATE
  // The output registers before the first clock edge, which show whether the design started
  // from drawn values.
  initial begin
    #0.1;
    $display("start state: dac0_data %h dac1_data %h dac2_data %h dac3_data %h sts_data %h",
             dac_data[0], dac_data[1], dac_data[2], dac_data[3], sts_data);
  end

  // MAIN
  real watchdog_ns = 60000.0;

  initial begin
    model = new();
    engine = new();
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("show_failures=%d", model.failures_shown));
    if (test_name inside {"adapt", "reset_sample", "reset_adapt", "sweep_capture", "sweep_switch", "first_access", "sweep_frame",
                                "frame_reset"})
      watchdog_ns = 900000.0;
    if (test_name inside {"sweep_frame_adapt", "sweep_frame_both"})
      watchdog_ns = 200000000.0;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL cycle %0d: watchdog after %0.0f ns in test %s", cycle, watchdog_ns, test_name);
        $finish;
      end
    join_none

    // The design's own assertions judge state that only reset defines, so they wait
    // for the power-up reset; a random start state would otherwise trip them.
    $assertoff;
    power_up();
    $asserton;
    case (test_name)
      "workload": test_workload();
      "packets": test_packets();
      "coupling": test_coupling();
      "adapt": test_adapt();
      "rate": test_rate();
      "reset_sample": test_reset_sample();
      "reset_adapt": begin
        test_reset_adapt();
        test_reset_drops();
      end
      "sweep_capture": test_sweep_capture();
      "sweep_switch": test_sweep_switch();
      "first_access": test_first_access();
      "sweep_frame": test_sweep_frame();
      "frame_reset": test_frame_reset();
      "status_order": test_status_order();
      "reset_drops": test_reset_drops();
      "sweep_frame_adapt": test_sweep_frame_adapt();
      "sweep_frame_both": test_sweep_frame_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
