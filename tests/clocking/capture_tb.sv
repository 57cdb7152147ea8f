// Captures with their hand-over to a model of the engine's read side.
module capture_tb;

  localparam realtime HALF_B   = 678.15;
  localparam realtime HALF_ADP = 625.0;
  localparam realtime RESET_LENGTH = 16 * 2 * HALF_B;

  logic lane_clk = 1'b0;
  logic adp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic adp_rst_n = 1'b0;
  logic mute = 1'b0;
  logic rate_lane = 1'b0;

  logic smp_rst_n;
  logic smp_clear;
  logic mute_lane;
  logic adp_srst_n;
  logic adp_clear;
  logic mux_reset_a;
  logic mux_reset_b;
  logic mux_reset_adp;

  logic             capture_request = 1'b0;
  logic [1:0]       capture_path = '0;
  logic [7:0]       capture_delay = '0;
  logic [3:0][31:0] lane_out_data;
  logic [3:0][31:0] link_z;
  logic [31:0]      obs_data;
  logic             obs_valid;
  logic             capture_owned;
  logic [13:0]      capture_status;
  logic             capture_release = 1'b0;
  logic             capture_read_enable = 1'b0;
  logic [6:0]       capture_read_address = '0;
  logic [4:0][63:0] capture_read_data;

  int errors = 0;

  initial begin
    #($urandom_range(1300));
    forever begin
      lane_clk = 1'b1;
      #(HALF_B);
      lane_clk = 1'b0;
      #(HALF_B);
    end
  end

  initial begin
    #($urandom_range(1200));
    forever begin
      adp_clk = 1'b1;
      #(HALF_ADP);
      adp_clk = 1'b0;
      #(HALF_ADP);
    end
  end

  hawfinch_reset_control u_reset_control (
    .lane_clk      (lane_clk),
    .adp_clk       (adp_clk),
    .clk_a         (lane_clk),
    .clk_b         (lane_clk),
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

  hawfinch_capture u_capture (
    .lane_clk             (lane_clk),
    .smp_clear            (smp_clear),
    .capture_request      (capture_request),
    .capture_path         (capture_path),
    .capture_delay        (capture_delay),
    .lane_out_data        (lane_out_data),
    .link_z               (link_z),
    .obs_data             (obs_data),
    .obs_valid            (obs_valid),
    .mute_lane            (mute_lane),
    .rate_lane            (rate_lane),
    .adp_clk              (adp_clk),
    .adp_clear            (adp_clear),
    .capture_owned        (capture_owned),
    .capture_status       (capture_status),
    .capture_release      (capture_release),
    .capture_read_enable  (capture_read_enable),
    .capture_read_address (capture_read_address),
    .capture_read_data    (capture_read_data)
  );

  // SAMPLE STREAMS
  // Lane cycle c carries y(c - 14) on out_data and z(c - 8) in the link
  // registers, each tagged with its lane and sample index.
  int cycle = 0;

  function automatic logic [31:0] y_word(input int lane, input int sample);
    return {4'(lane), 4'hA, 24'(sample)};
  endfunction

  function automatic logic [31:0] z_word(input int lane, input int sample);
    return {4'(lane), 4'hB, 24'(sample)};
  endfunction

  function automatic logic obs_present(input int at_cycle);
    return at_cycle % 7 != 3;
  endfunction

  function automatic logic [31:0] obs_word(input int at_cycle);
    return obs_present(at_cycle) ? {8'hC0, 24'(at_cycle)} : 32'd0;
  endfunction

  always @(posedge lane_clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < 4; i++) begin
      lane_out_data[i] <= y_word(i, cycle + 1 - 14);
      link_z[i]        <= z_word(i, cycle + 1 - 8);
    end
    obs_data  <= {8'hC0, 24'(cycle + 1)};
    obs_valid <= obs_present(cycle + 1);
  end

  // STATUS STABLE WHILE OWNED
  logic [13:0] owned_status;

  always @(posedge adp_clk) begin
    if (capture_owned && owned_status !== capture_status && $past(capture_owned)) begin
      $display("ERROR %0t: capture_status changed while owned", $realtime);
      errors++;
    end
    owned_status <= capture_status;
  end

  // ENGINE MODEL
  // Stimulus from the sequence changes on falling edges, clear of the
  // registers that sample it.
  task automatic request(input int path, input int delay);
    @(negedge lane_clk);
    capture_request = 1'b1;
    capture_path    = 2'(path);
    capture_delay   = 8'(delay);
    @(negedge lane_clk);
    capture_request = 1'b0;
  endtask

  task automatic set_rate(input logic rate);
    @(negedge lane_clk);
    rate_lane = rate;
  endtask

  task automatic wait_owned(input realtime limit, output bit seen);
    realtime start;
    start = $realtime;
    seen = 1'b0;
    while (!seen && $realtime - start < limit) begin
      @(posedge adp_clk);
      seen = capture_owned;
    end
  endtask

  task automatic release_buffers();
    @(negedge adp_clk);
    capture_release = 1'b1;
    wait (capture_owned === 1'b0);
    @(negedge adp_clk);
    capture_release = 1'b0;
  endtask

  // Reads every address and checks the five buffers against the streams.
  // Returns the first sample index of the capture.
  task automatic check_buffers(input int path, input int delay, input int words, output int first);
    logic [4:0][63:0] word;
    first = 0;
    for (int k = 0; k <= words; k++) begin
      @(negedge adp_clk);
      capture_read_enable  = k < words;
      capture_read_address = 7'(k);
      if (k > 0) begin
        word = capture_read_data;
        if (k == 1) begin
          first = int'(word[path][23:0]);
        end
        for (int half = 0; half < 2; half++) begin
          int sample;
          int j;
          j = 2 * (k - 1) + half;
          sample = first + j;
          for (int m = 0; m < 4; m++) begin
            logic [31:0] expected;
            if (((m - path) & 1) != 0) begin
              expected = z_word(m, sample);
            end else begin
              expected = y_word(m, sample);
            end
            if (word[m][32*half +: 32] !== expected) begin
              $display("ERROR %0t: buffer %0d sample %0d is %h, expected %h", $realtime, m, j,
                       word[m][32*half +: 32], expected);
              errors++;
            end
          end
          if (word[4][32*half +: 32] !== obs_word(sample + 14 + delay)) begin
            $display("ERROR %0t: observation sample %0d is %h, expected %h", $realtime, j,
                     word[4][32*half +: 32], obs_word(sample + 14 + delay));
            errors++;
          end
        end
      end
    end
    capture_read_enable = 1'b0;
  endtask

  task automatic expect_status(input bit aborted, input int reason, input int path, input int delay,
                               input bit rate);
    logic [13:0] expected;
    expected = {aborted, 2'(reason), 2'(path), 8'(delay), rate};
    if (capture_status !== expected) begin
      $display("ERROR %0t: status %b, expected %b", $realtime, capture_status, expected);
      errors++;
    end
  endtask

  task automatic full_capture(input int path, input int delay);
    bit seen;
    int first;
    int request_cycle;
    request_cycle = cycle;
    request(path, delay);
    wait_owned(2000000, seen);
    if (!seen) begin
      $display("ERROR %0t: capture path %0d delay %0d never handed over", $realtime, path, delay);
      errors++;
    end else begin
      expect_status(1'b0, 0, path, delay, rate_lane);
      check_buffers(path, delay, 128, first);
      if (first + 14 <= request_cycle) begin
        $display("ERROR %0t: first output left in cycle %0d, before the request in %0d", $realtime,
                 first + 14, request_cycle);
        errors++;
      end
      release_buffers();
    end
  endtask

  int completed = 0;
  int aborted_count = 0;

  initial begin
    bit seen;
    int first;
    int start_cycle;
    $timeformat(-9, 3, " ns", 10);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    adp_rst_n = 1'b1;
    wait (smp_rst_n === 1'b1 && adp_clear === 1'b0);
    repeat (80) @(posedge lane_clk);

    // complete captures on every path, loop delays at both ends
    full_capture(0, 0);
    full_capture(1, 1);
    full_capture(2, 100);
    full_capture(3, 255);
    completed += 4;

    // a request waits while muted, and a second one replaces it
    mute = 1'b1;
    repeat (10) @(posedge lane_clk);
    request(1, 5);
    request(2, 7);
    repeat (400) @(posedge lane_clk);
    if (capture_owned || u_capture.state != u_capture.IDLE) begin
      $display("ERROR %0t: capture started while muted", $realtime);
      errors++;
    end
    start_cycle = cycle;
    mute = 1'b0;
    wait_owned(2000000, seen);
    expect_status(1'b0, 0, 2, 7, rate_lane);
    check_buffers(2, 7, 128, first);
    if (first + 14 <= start_cycle) begin
      $display("ERROR %0t: muted samples captured", $realtime);
      errors++;
    end
    release_buffers();
    completed++;

    // a request within 64 lane clocks of a source change waits
    set_rate(1'b1);
    start_cycle = cycle;
    request(3, 3);
    wait (u_capture.state == u_capture.WRITE);
    if (cycle - start_cycle < 64) begin
      $display("ERROR %0t: capture started %0d lane clocks after a source change", $realtime,
               cycle - start_cycle);
      errors++;
    end
    wait_owned(2000000, seen);
    expect_status(1'b0, 0, 3, 3, 1'b1);
    check_buffers(3, 3, 128, first);
    release_buffers();
    completed++;

    // mute during the writes aborts
    request(0, 20);
    wait (u_capture.state == u_capture.WRITE);
    repeat (100) @(posedge lane_clk);
    mute = 1'b1;
    wait_owned(2000000, seen);
    expect_status(1'b1, 1, 0, 20, 1'b1);
    release_buffers();
    mute = 1'b0;
    aborted_count++;

    // a source change during the writes aborts
    repeat (70) @(posedge lane_clk);
    request(1, 30);
    wait (u_capture.state == u_capture.WRITE);
    repeat (270) @(posedge lane_clk);
    set_rate(1'b0);
    wait_owned(2000000, seen);
    expect_status(1'b1, 2, 1, 30, 1'b1);
    release_buffers();
    aborted_count++;

    // a request while the engine owns the buffers waits for the release
    repeat (70) @(posedge lane_clk);
    request(2, 2);
    wait_owned(2000000, seen);
    request(3, 9);
    repeat (600) @(posedge lane_clk);
    if (u_capture.state != u_capture.OWNED) begin
      $display("ERROR %0t: buffers taken back before the release", $realtime);
      errors++;
    end
    release_buffers();
    wait_owned(2000000, seen);
    expect_status(1'b0, 0, 3, 9, 1'b0);
    check_buffers(3, 9, 128, first);
    release_buffers();
    completed += 2;

    // rst_n alone during the writes frees the buffers
    request(0, 0);
    wait (u_capture.state == u_capture.WRITE);
    repeat (50) @(posedge lane_clk);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait (smp_rst_n === 1'b0);
    wait (smp_rst_n === 1'b1);
    if (capture_owned || u_capture.state != u_capture.IDLE) begin
      $display("ERROR %0t: buffers not free after rst_n", $realtime);
      errors++;
    end
    repeat (70) @(posedge lane_clk);
    full_capture(1, 4);
    completed++;

    // adp_rst_n alone while the engine owns the buffers frees them
    request(2, 6);
    wait_owned(2000000, seen);
    adp_rst_n = 1'b0;
    #(RESET_LENGTH);
    adp_rst_n = 1'b1;
    wait (adp_clear === 1'b1);
    wait (adp_clear === 1'b0);
    if (capture_owned || u_capture.state != u_capture.IDLE) begin
      $display("ERROR %0t: buffers not free after adp_rst_n", $realtime);
      errors++;
    end

    // a request during the lane side's clear is dropped, the next one runs
    if (smp_clear !== 1'b1) begin
      $display("ERROR %0t: lane side not in clear after adp_rst_n", $realtime);
      errors++;
    end
    request(3, 1);
    wait (smp_clear === 1'b0);
    repeat (400) @(posedge lane_clk);
    if (u_capture.state != u_capture.IDLE || u_capture.request_pending) begin
      $display("ERROR %0t: request kept through the clear", $realtime);
      errors++;
    end
    full_capture(0, 12);
    completed++;

    $display("captures completed %0d, aborted %0d", completed, aborted_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(100000000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
