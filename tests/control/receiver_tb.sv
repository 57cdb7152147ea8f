// Unit testbench of the update receiver with the lane buses and the coupling memory.
module receiver_tb;

  import hawfinch_pkg::*;

  localparam int TABLE_WORDS = 4 * MEM_TAPS * 16;

  logic clk = 1'b0;
  logic rst_n;
  logic clear;
  logic rate_lane;

  always #5 clk = ~clk;

  // DUT WIRES
  logic             fifo_valid;
  logic [33:0]      fifo_data;
  logic             fifo_ready;
  logic             update_valid;
  logic [1:0]       update_lane;
  logic [7:0]       update_address;
  logic [31:0]      update_data;
  logic             update_ready;
  logic             fit_write_valid;
  logic [6:0]       fit_write_set;
  logic [127:0]     fit_write_low;
  logic [127:0]     fit_write_high;
  logic             fit_write_ready;
  logic             apply_tables;
  logic             report_valid;
  logic [31:0]      report;
  logic             select_valid;
  logic [6:0]       select_set;
  logic             memory_enable;
  logic             memory_write;
  logic [7:0]       memory_address;
  logic [127:0]     memory_write_data;
  logic [127:0]     memory_read_data;
  logic [3:0]       couple_write;
  logic [3:0][7:0]  couple_address;
  logic [3:0][31:0] couple_data;
  logic             apply_coupling;
  logic [3:0]       lane_write;
  logic [3:0][7:0]  lane_address;
  logic [3:0][31:0] lane_data;
  logic             table_ready;
  logic             frame_request;
  logic             frame_done;
  logic             set_collecting;   // stands for the decoder collecting a WRITE_SET

  hawfinch_update_receiver u_update_receiver (
    .clk             (clk),
    .clear           (clear),
    .rate_lane       (rate_lane),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_ready      (fifo_ready),
    .update_valid    (update_valid),
    .update_lane     (update_lane),
    .update_address  (update_address),
    .update_data     (update_data),
    .update_ready    (update_ready),
    .fit_write_valid (fit_write_valid),
    .fit_write_set   (fit_write_set),
    .fit_write_low   (fit_write_low),
    .fit_write_high  (fit_write_high),
    .fit_write_ready (fit_write_ready),
    .apply_tables    (apply_tables),
    .report_valid    (report_valid),
    .report          (report),
    .frame_request   (frame_request),
    .frame_done      (frame_done)
  );

  hawfinch_coupling_control u_coupling_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .select_valid      (select_valid),
    .select_set        (select_set),
    .set_write_valid   (1'b0),
    .set_write_set     (7'd0),
    .set_write_low     (128'd0),
    .set_write_high    (128'd0),
    .set_write_ready   (),
    .set_collecting    (set_collecting),
    .fit_write_valid   (fit_write_valid),
    .fit_write_set     (fit_write_set),
    .fit_write_low     (fit_write_low),
    .fit_write_high    (fit_write_high),
    .fit_write_ready   (fit_write_ready),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data),
    .couple_write      (couple_write),
    .couple_address    (couple_address),
    .couple_data       (couple_data),
    .apply_coupling    (apply_coupling)
  );

  hawfinch_coupling_memory u_coupling_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  hawfinch_config_bus u_config_bus (
    .clk            (clk),
    .rst_n          (rst_n),
    .couple_write   (couple_write),
    .couple_address (couple_address),
    .couple_data    (couple_data),
    .table_valid    (1'b0),
    .table_lane     (2'd0),
    .table_address  (8'd0),
    .table_data     (32'd0),
    .table_ready    (table_ready),
    .update_valid   (update_valid),
    .update_lane    (update_lane),
    .update_address (update_address),
    .update_data    (update_data),
    .update_ready   (update_ready),
    .lane_write     (lane_write),
    .lane_address   (lane_address),
    .lane_data      (lane_data)
  );

  // LANE MODEL AND MONITORS
  int          cycle;
  int          errors;
  int          table_applies;
  int          coupling_applies;
  int          lane_writes;
  int          pair_writes;
  int          valid_low;
  logic [31:0] reports [$];
  logic [31:0] shadow [4][256];
  logic [31:0] active [4][256];

  always @(negedge clk) begin
    if (rst_n) begin
      if (apply_tables) begin
        table_applies++;
        for (int lane = 0; lane < 4; lane++) begin
          for (int address = 0; address < 8'h40; address++) begin
            active[lane][address] = shadow[lane][address];
          end
        end
      end
      if (apply_coupling) begin
        coupling_applies++;
        for (int lane = 0; lane < 4; lane++) begin
          active[lane][8'h40] = shadow[lane][8'h40];
          active[lane][8'h41] = shadow[lane][8'h41];
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_write[lane]) begin
          shadow[lane][lane_address[lane]] = lane_data[lane];
          lane_writes++;
        end
      end
      if (report_valid) begin
        reports.push_back(report);
      end
      if (memory_enable && memory_write && !memory_address[0]) begin
        pair_writes++;
      end
    end
    cycle = cycle + 1;
  end

  // STIMULUS TASKS
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  // One FIFO word, held until the receiver pops it; stalls add idle cycles before it.
  task automatic send(input bit first, input bit last, input logic [31:0] value, input int stall);
    idle(stall);
    fifo_valid = 1'b1;
    fifo_data = {first, last, value};
    @(negedge clk);
    while (!fifo_ready) begin
      @(negedge clk);
    end
    step();
    fifo_valid = 1'b0;
  endtask

  function automatic logic [31:0] entry_word(input int version, input int index);
    return 32'((version << 24) | (index * 7));
  endfunction

  function automatic logic [31:0] coefficient(input int version, input int index);
    return 32'((version << 24) | 32'h0010_0000 | index);
  endfunction

  // A frame of the given version; cut_at stops it early, bad_last moves the last mark.
  task automatic send_frame(input int set, input bit rate, input int version, input int cut_at, input bit bad_last);
    int total;
    total = TABLE_WORDS + 8;
    send(1'b1, 1'b0, {16'(total), 7'd0, rate, 1'b0, 7'(set)}, 0);
    for (int index = 0; index < total; index++) begin
      if (index == cut_at) begin
        return;
      end
      if (index < TABLE_WORDS) begin
        send(1'b0, bad_last && index == TABLE_WORDS - 1, entry_word(version, index), $urandom_range(0, 3) == 0 ? 1 : 0);
      end else begin
        send(1'b0, !bad_last && index == total - 1, coefficient(version, index - TABLE_WORDS), 0);
      end
    end
  endtask

  task automatic check_tables(input int version, input string message);
    int index;
    int mismatches;
    mismatches = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < MEM_TAPS; tap++) begin
        for (int entry = 0; entry < 16; entry++) begin
          index = (lane * MEM_TAPS + tap) * 16 + entry;
          if (active[lane][tap * 16 + entry] !== entry_word(version, index)) begin
            mismatches++;
          end
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d table entries differ from version %0d", message, mismatches, version));
  endtask

  task automatic check_shadow(input int version, input string message);
    int index;
    int mismatches;
    mismatches = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < MEM_TAPS; tap++) begin
        for (int entry = 0; entry < 16; entry++) begin
          index = (lane * MEM_TAPS + tap) * 16 + entry;
          if (shadow[lane][tap * 16 + entry] !== entry_word(version, index)) begin
            mismatches++;
          end
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d shadow entries differ from version %0d", message, mismatches, version));
  endtask

  task automatic select(input int set);
    select_valid = 1'b1;
    select_set = 7'(set);
    step();
    select_valid = 1'b0;
    idle(10);
  endtask

  task automatic check_coupling(input int version, input string message);
    for (int lane = 0; lane < 4; lane++) begin
      check(active[lane][8'h40] === coefficient(version, 2 * lane), $sformatf("%s: lane %0d left", message, lane));
      check(active[lane][8'h41] === coefficient(version, 2 * lane + 1), $sformatf("%s: lane %0d right", message, lane));
    end
  endtask

  task automatic expect_report(input logic [31:0] value, input string message);
    if (reports.size() == 0) begin
      $display("ERROR: %s: no report, expected %h", message, value);
      errors++;
    end else begin
      check(reports[0] == value, $sformatf("%s: report %h, expected %h", message, reports[0], value));
      void'(reports.pop_front());
    end
  endtask

  // The answer must stand after a frame's outcome, and fall once the request does.
  task automatic answer(input string message);
    check(frame_done === 1'b1, $sformatf("%s: no answer", message));
    frame_request = 1'b0;
    step();
    check(frame_done === 1'b0, $sformatf("%s: answer held after the request fell", message));
    frame_request = 1'b1;
    idle(2);
    check(frame_done === 1'b0, $sformatf("%s: answer raised again", message));
  endtask

  // TESTS
  initial begin
    rst_n = 1'b0;
    clear = 1'b1;
    rate_lane = 1'b0;
    fifo_valid = 1'b0;
    fifo_data = '0;
    select_valid = 1'b0;
    select_set = '0;
    frame_request = 1'b1;
    set_collecting = 1'b0;
    cycle = 0;
    errors = 0;
    table_applies = 0;
    coupling_applies = 0;
    idle(4);
    rst_n = 1'b1;
    clear = 1'b0;
    idle(2);

    // Complete frame at the rate in use
    send_frame(9, 1'b0, 1, -1, 1'b0);
    idle(6);
    check(table_applies == 1, "frame 1: one table apply");
    check_tables(1, "frame 1");
    expect_report({4'h8, 19'd0, 7'd9, 1'b0, 1'b0}, "frame 1 applied");
    answer("frame 1");
    select(9);
    check(coupling_applies == 1, "frame 1: set change");
    check_coupling(1, "frame 1 set");

    // Rate mismatch: nothing written, reported
    lane_writes = 0;
    send_frame(9, 1'b1, 2, -1, 1'b0);
    idle(6);
    check(table_applies == 1, "mismatch: no apply");
    check(lane_writes == 0, "mismatch: tables written");
    expect_report({4'h7, 19'd0, 7'd9, 1'b0, 1'b1}, "mismatch discarded");
    answer("mismatch");
    select(9);
    check_coupling(1, "mismatch set");

    // Frame cut by a clear, then a whole one
    send_frame(9, 1'b0, 3, 40, 1'b0);
    clear = 1'b1;
    idle(2);
    clear = 1'b0;
    send(1'b0, 1'b0, 32'h1234, 0);
    send(1'b0, 1'b1, 32'h5678, 0);
    idle(6);
    check(table_applies == 1 && reports.size() == 0, "cleared frame applied");
    check(frame_done === 1'b0, "cleared frame answered");
    send_frame(10, 1'b0, 4, -1, 1'b0);
    idle(6);
    check(table_applies == 2, "frame 4: apply");
    check_tables(4, "frame 4");
    expect_report({4'h8, 19'd0, 7'd10, 1'b0, 1'b0}, "frame 4 applied");

    // A clear drops the answer
    check(frame_done === 1'b1, "frame 4: no answer");
    clear = 1'b1;
    step();
    clear = 1'b0;
    check(frame_done === 1'b0, "frame 4: answer kept through a clear");
    idle(2);
    check(frame_done === 1'b0, "frame 4: answer back after a clear");

    // New header in mid-frame restarts it
    send_frame(11, 1'b0, 5, 100, 1'b0);
    send_frame(11, 1'b0, 6, -1, 1'b0);
    idle(6);
    check(table_applies == 3, "restart: one apply");
    check_tables(6, "restart");
    expect_report({4'h8, 19'd0, 7'd11, 1'b0, 1'b0}, "restart applied");
    answer("restart");

    // Misplaced last mark drops the frame
    send_frame(11, 1'b0, 7, -1, 1'b1);
    idle(6);
    check(table_applies == 3 && reports.size() == 0, "bad last mark applied");
    check(frame_done === 1'b0, "bad last mark answered");

    // No answer without a request, though the frame is applied
    frame_request = 1'b0;
    send_frame(13, 1'b0, 9, -1, 1'b0);
    idle(6);
    check(table_applies == 4, "no request: apply");
    check_tables(9, "no request");
    expect_report({4'h8, 19'd0, 7'd13, 1'b0, 1'b0}, "no request applied");
    check(frame_done === 1'b0, "no request: answered");
    frame_request = 1'b1;
    idle(2);
    check(frame_done === 1'b0, "no request: answered late");

    // Pair held for a whole WRITE_SET at the largest word gap, rate kept
    set_collecting = 1'b1;
    pair_writes = 0;
    valid_low = 0;
    send_frame(14, 1'b0, 10, -1, 1'b0);
    repeat (8 * 64) begin
      @(negedge clk);
      if (!fit_write_valid) begin
        valid_low++;
      end
      step();
    end
    check(valid_low == 0, $sformatf("held pair: fit_write_valid low in %0d cycles of the wait", valid_low));
    check(table_applies == 4 && pair_writes == 0 && reports.size() == 0, "held pair: written during the wait");
    check(frame_done === 1'b0, "held pair: answered during the wait");
    set_collecting = 1'b0;
    idle(6);
    check(table_applies == 5, "held pair: apply after the wait");
    check(pair_writes == 1, $sformatf("held pair: %0d pair writes", pair_writes));
    check_tables(10, "held pair");
    expect_report({4'h8, 19'd0, 7'd14, 1'b0, 1'b0}, "held pair applied");
    answer("held pair");
    select(14);
    check_coupling(10, "held pair set");

    // Rate switched to B while the pair waits: discarded at the pair write
    set_collecting = 1'b1;
    pair_writes = 0;
    send_frame(14, 1'b0, 11, -1, 1'b0);
    idle(100);
    check(fit_write_valid === 1'b1 && reports.size() == 0, "switched pair: not waiting in commit");
    rate_lane = 1'b1;
    @(negedge clk);
    check(fit_write_valid === 1'b0, "switched pair: fit_write_valid held after the switch");
    step();
    idle(6);
    expect_report({4'h7, 19'd0, 7'd14, 1'b1, 1'b0}, "switched pair discarded");
    check(reports.size() == 0, $sformatf("switched pair: %0d more reports", reports.size()));
    answer("switched pair");
    set_collecting = 1'b0;
    idle(20);
    check(table_applies == 5, "switched pair: tables applied");
    check(pair_writes == 0, $sformatf("switched pair: %0d pair writes", pair_writes));
    check_tables(10, "switched pair, active");
    check_shadow(11, "switched pair, shadow");
    select(14);
    check_coupling(10, "switched pair set");

    // Rate B in use
    rate_lane = 1'b1;
    send_frame(12, 1'b1, 8, -1, 1'b0);
    idle(6);
    check(table_applies == 6, "rate B: apply");
    check_tables(8, "rate B");
    expect_report({4'h8, 19'd0, 7'd12, 1'b0, 1'b1}, "rate B applied");
    answer("rate B");
    select(12);
    check_coupling(8, "rate B set");
    select(11);
    check_coupling(6, "set 11 kept");

    $display("cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
