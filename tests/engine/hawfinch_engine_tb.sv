// Unit testbench of the adaptation engine against the model's fits and frames.

module hawfinch_engine_tb;

  import hawfinch_pkg::*;

  localparam int FITS_MAX     = 16;
  localparam int FRAME_WORDS  = 1 + 4 * MEM_TAPS * 16 + 8;
  localparam int RECORD_WORDS = 8 + FRAME_WORDS;
  localparam int BUFFER_WORDS = 5 * 128;
  localparam logic [31:0] FLAG_LOST  = 32'h8000_0000;
  localparam logic [31:0] FLAG_CLEAR = 32'h4000_0000;

  // CLOCK AND RESET
  logic adp_clk = 1'b0;
  logic adp_srst_n = 1'b0;
  logic adp_clear = 1'b1;

  always #0.625 adp_clk = ~adp_clk;

  // DEVICE
  logic             engine_cmd_valid = 1'b0;
  logic [31:0]      engine_cmd = 32'd0;
  logic             capture_owned = 1'b0;
  logic [13:0]      capture_status = 14'd0;
  logic             capture_release;
  logic             capture_read_enable;
  logic [6:0]       capture_read_address;
  logic [4:0][63:0] capture_read_data;
  logic             engine_event_valid;
  logic [31:0]      engine_event;
  logic             update_valid;
  logic             update_ready = 1'b0;
  logic [33:0]      update_data;
  logic             frame_request;
  logic             frame_done = 1'b0;

  hawfinch_engine dut (
    .adp_clk              (adp_clk),
    .adp_srst_n           (adp_srst_n),
    .adp_clear            (adp_clear),
    .engine_cmd_valid     (engine_cmd_valid),
    .engine_cmd           (engine_cmd),
    .capture_owned        (capture_owned),
    .capture_status       (capture_status),
    .capture_release      (capture_release),
    .capture_read_enable  (capture_read_enable),
    .capture_read_address (capture_read_address),
    .capture_read_data    (capture_read_data),
    .engine_event_valid   (engine_event_valid),
    .engine_event         (engine_event),
    .update_valid         (update_valid),
    .update_ready         (update_ready),
    .update_data          (update_data),
    .frame_request        (frame_request),
    .frame_done           (frame_done)
  );

  // VECTORS
  logic [31:0] records [1 + FITS_MAX * RECORD_WORDS];
  logic [63:0] captures [FITS_MAX * BUFFER_WORDS];
  int          fit;
  int          errors = 0;

  // +cases=DIR reads vectors made for another MEM_TAPS
  string cases = "tests/cases/engine";

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/fits.hex"}, records);
    $readmemh({cases, "/captures.hex"}, captures);
  end

  function automatic logic [31:0] field(int index);
    return records[1 + fit * RECORD_WORDS + index];
  endfunction

  // CAPTURE BUFFERS
  always_ff @(posedge adp_clk) begin
    if (capture_read_enable) begin
      for (int memory = 0; memory < 5; memory++) begin
        capture_read_data[memory] <= captures[fit * BUFFER_WORDS + memory * 128 + int'(capture_read_address)];
      end
    end
  end

  // The read of sample n + 1 starts the step of sample n.
  int reads = 0;

  always @(posedge adp_clk) begin
    if (capture_read_enable) begin
      reads++;
    end
  end

  // EVENTS
  logic [31:0] events [$];

  always @(posedge adp_clk) begin
    if (adp_srst_n && engine_event_valid) begin
      events.push_back(engine_event);
      if (engine_event[31:28] == 4'h5) begin
        $display("FIGURE update_cycles %0d", engine_event[27:12]);
      end
    end
  end

  // UPDATE FIFO
  logic [33:0] frame [$];
  int unsigned seed = 1;

  always @(posedge adp_clk) begin
    if (update_valid && update_ready) begin
      frame.push_back(update_data);
    end
    update_ready <= ($urandom(seed) % 4) != 0;
    seed = seed + 1;
  end

  // The receiver answers once the last word is taken, until the request falls.
  always @(posedge adp_clk) begin
    if (!frame_request) begin
      frame_done <= 1'b0;
    end else if (update_valid && update_ready && update_data[32]) begin
      frame_done <= 1'b1;
    end
  end

  task automatic command(input logic [31:0] word);
    @(negedge adp_clk);
    engine_cmd_valid = 1'b1;
    engine_cmd       = word;
    @(negedge adp_clk);
    engine_cmd_valid = 1'b0;
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL fit %0d: %s", fit, message);
    errors++;
  endtask

  task automatic check_frame();
    logic [33:0] expected;
    for (int index = 0; index < FRAME_WORDS; index++) begin
      expected = {index == 0, index == FRAME_WORDS - 1, field(8 + index)};
      if (frame[index] !== expected) begin
        fail($sformatf("frame word %0d is %09h, expected %09h", index, frame[index], expected));
        return;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int          wait_cycles;
    int          expected_events;
    logic [31:0] flags;
    logic [31:0] status_word;
    int          stop_sample;

    repeat (20) @(posedge adp_clk);
    @(negedge adp_clk);
    adp_srst_n = 1'b1;
    adp_clear  = 1'b0;
    repeat (300) @(posedge adp_clk);

    for (fit = 0; fit < int'(records[0]); fit++) begin
      flags = field(2) & (FLAG_LOST | FLAG_CLEAR);
      events.delete();
      frame.delete();
      if (field(0) != 32'd0) begin
        command(field(0));
      end
      if (field(1) != 32'd0) begin
        command(field(1));
      end

      @(negedge adp_clk);
      status_word    = field(2);
      stop_sample    = int'(status_word[23:16]);
      capture_status = status_word[13:0];
      capture_owned  = 1'b1;
      reads          = 0;

      // Lost buffers fall 60 cycles into the step of the stop sample, well inside every step.
      wait_cycles = 0;
      if ((flags & FLAG_LOST) != 0) begin
        while (reads < stop_sample + 2 && wait_cycles < 150000) begin
          @(posedge adp_clk);
          wait_cycles++;
        end
        repeat (60) @(negedge adp_clk);
        capture_owned = 1'b0;
        while (events.size() < 2 && wait_cycles < 150000) begin
          @(posedge adp_clk);
          wait_cycles++;
        end
        if (reads != stop_sample + 2) begin
          fail($sformatf("the fit read %0d samples after the buffers were lost in the step of sample %0d",
                         reads, stop_sample));
        end
      end else begin
        while (!capture_release && wait_cycles < 150000) begin
          @(posedge adp_clk);
          wait_cycles++;
        end
      end
      if (wait_cycles >= 150000) begin
        fail("the buffers were never released");
      end
      @(negedge adp_clk);
      capture_owned = 1'b0;
      repeat (4) @(posedge adp_clk);
      if (capture_release) begin
        fail("the release did not fall with the hand-over");
      end

      if (field(7) != 32'd0) begin
        wait_cycles = 0;
        if ((flags & FLAG_CLEAR) != 0) begin
          while (frame.size() < 40 && wait_cycles < 20000) begin
            @(posedge adp_clk);
            wait_cycles++;
          end
          @(negedge adp_clk);
          adp_clear = 1'b1;
          repeat (6) @(posedge adp_clk);
          @(negedge adp_clk);
          adp_clear = 1'b0;
          frame.delete();
        end
        while (frame.size() < FRAME_WORDS && wait_cycles < 20000) begin
          @(posedge adp_clk);
          wait_cycles++;
        end
        repeat (20) @(posedge adp_clk);
        if (frame.size() != FRAME_WORDS) begin
          fail($sformatf("frame has %0d words, expected %0d", frame.size(), FRAME_WORDS));
        end else begin
          check_frame();
        end
      end else begin
        repeat (200) @(posedge adp_clk);
        if (frame.size() != 0) begin
          fail("a frame was sent without a fit");
        end
      end

      expected_events = int'(field(3));
      if (events.size() != expected_events) begin
        fail($sformatf("%0d events, expected %0d", events.size(), expected_events));
      end else begin
        for (int index = 0; index < expected_events; index++) begin
          if (events[index] !== field(4 + index)) begin
            fail($sformatf("event %0d is %08h, expected %08h", index, events[index], field(4 + index)));
          end
        end
      end
      $display("fit %0d: %0d events, %0d frame words", fit, events.size(), frame.size());
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #4ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
