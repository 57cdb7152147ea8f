// Unit testbench of the packet decoder, coupling control and lane bus priority.
module control_tb;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // STIMULUS
  logic         word_valid;
  logic [31:0]  word;
  logic         fit_write_valid;
  logic [6:0]   fit_write_set;
  logic [127:0] fit_write_low;
  logic [127:0] fit_write_high;
  logic         fit_write_ready;
  logic         update_valid;
  logic [1:0]   update_lane;
  logic [7:0]   update_address;
  logic [31:0]  update_data;
  logic         update_ready;
  logic         fifo_ready;

  // DUT WIRES
  logic             table_valid;
  logic [1:0]       table_lane;
  logic [7:0]       table_address;
  logic [31:0]      table_data;
  logic             table_ready;
  logic             apply_tables;
  logic             set_write_valid;
  logic [6:0]       set_write_set;
  logic [127:0]     set_write_low;
  logic [127:0]     set_write_high;
  logic             set_write_ready;
  logic             set_collecting;
  logic             select_valid;
  logic [6:0]       select_set;
  logic             capture_request;
  logic [1:0]       capture_path;
  logic [7:0]       capture_delay;
  logic             command_valid;
  logic [31:0]      command;
  logic             report_valid;
  logic [31:0]      report;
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
  logic             fifo_valid;
  logic [35:0]      fifo_data;

  hawfinch_packet_decoder u_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_valid      (word_valid),
    .word            (word),
    .table_valid     (table_valid),
    .table_lane      (table_lane),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_ready     (table_ready),
    .apply_tables    (apply_tables),
    .set_write_valid (set_write_valid),
    .set_write_set   (set_write_set),
    .set_write_low   (set_write_low),
    .set_write_high  (set_write_high),
    .set_write_ready (set_write_ready),
    .set_collecting  (set_collecting),
    .select_valid    (select_valid),
    .select_set      (select_set),
    .capture_request (capture_request),
    .capture_path    (capture_path),
    .capture_delay   (capture_delay),
    .command_valid   (command_valid),
    .command         (command),
    .report_valid    (report_valid),
    .report          (report)
  );

  hawfinch_coupling_control u_coupling_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .select_valid      (select_valid),
    .select_set        (select_set),
    .set_write_valid   (set_write_valid),
    .set_write_set     (set_write_set),
    .set_write_low     (set_write_low),
    .set_write_high    (set_write_high),
    .set_write_ready   (set_write_ready),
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
    .table_valid    (table_valid),
    .table_lane     (table_lane),
    .table_address  (table_address),
    .table_data     (table_data),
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

  hawfinch_report_mux u_report_mux (
    .clk                   (clk),
    .reset                 (!rst_n),
    .clear                 (!rst_n),
    .command_valid         (command_valid),
    .command               (command),
    .decoder_report_valid  (report_valid),
    .decoder_report        (report),
    .receiver_report_valid (1'b0),
    .receiver_report       (32'h0),
    .fifo_valid            (fifo_valid),
    .fifo_data             (fifo_data),
    .fifo_ready            (fifo_ready)
  );

  // LANE MODEL AND MONITORS
  int          cycle;
  int          errors;
  int          last_word_cycle;
  int          coupling_applies [$];
  int          table_applies [$];
  int          captures [$];
  logic [35:0] entries [$];
  logic [31:0] shadow [4][256];
  logic [31:0] active [4][256];
  int          last_couple_write;
  int          update_words [$];
  int          delayed_reads;
  int          pair_first_cycle;
  logic [31:0] expected_set [8];

  // Sampled in the middle of each cycle, away from the clock edge.
  always @(negedge clk) begin
    if (rst_n) begin
      if (word_valid) begin
        last_word_cycle = cycle;
      end
      if (apply_coupling) begin
        coupling_applies.push_back(cycle);
        for (int lane = 0; lane < 4; lane++) begin
          active[lane][8'h40] = shadow[lane][8'h40];
          active[lane][8'h41] = shadow[lane][8'h41];
        end
      end
      if (apply_tables) begin
        table_applies.push_back(cycle);
        for (int lane = 0; lane < 4; lane++) begin
          for (int address = 0; address < 8'h40; address++) begin
            active[lane][address] = shadow[lane][address];
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_write[lane]) begin
          shadow[lane][lane_address[lane]] = lane_data[lane];
          if (lane_address[lane] >= 8'h40) begin
            last_couple_write = cycle;
          end
        end
      end
      if (update_valid && update_ready) begin
        update_words.push_back(int'(update_data));
      end
      if (capture_request) begin
        captures.push_back({capture_path, capture_delay});
      end
      if (fifo_valid && fifo_ready) begin
        entries.push_back(fifo_data);
      end
      if (u_coupling_control.select_waiting) begin
        delayed_reads++;
      end
      if (memory_enable && memory_write) begin
        if (!memory_address[0]) begin
          pair_first_cycle = cycle;
        end else if (pair_first_cycle != cycle - 1) begin
          $display("ERROR: pair split: second word of set %0d in cycle %0d", memory_address[7:1], cycle);
          errors++;
        end
      end
    end
    cycle = cycle + 1;
  end

  // STIMULUS TASKS
  // Inputs change 1 ns after the rising edge, so the monitors never see a race.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic put(input logic [31:0] value);
    word_valid = 1'b1;
    word = value;
    step();
    word_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [3:0] length, input logic [23:0] arguments);
    return {opcode, length, arguments};
  endfunction

  function automatic logic [31:0] coefficient(input int set, input int index, input int version);
    return 32'((set << 16) | (version << 8) | index) ^ 32'h5A5A_0000;
  endfunction

  task automatic write_set(input int set, input int version);
    put(header(4'h1, 4'd8, 24'(set)));
    for (int index = 0; index < 8; index++) begin
      put(coefficient(set, index, version));
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  // Expect the next FIFO entry to be the given one.
  task automatic expect_entry(input logic [35:0] value, input string message);
    logic [35:0] seen;
    if (entries.size() == 0) begin
      $display("ERROR: %s: no entry, expected %h", message, value);
      errors++;
    end else begin
      seen = entries.pop_front();
      if (seen != value) begin
        $display("ERROR: %s: entry %h, expected %h", message, seen, value);
        errors++;
      end
    end
  endtask

  task automatic expect_accept(input logic [31:0] header_word, input string message);
    expect_entry({4'd1, 4'h1, header_word[31:28], header_word[23:0]}, message);
  endtask

  task automatic expect_error(input int kind, input int opcode, input string message);
    expect_entry({4'd1, 4'h2, 4'(kind), 4'(opcode), 20'h0}, message);
  endtask

  // Check the coupling apply of a SELECT_SET whose end cycle was e.
  task automatic check_select(input int e, input int set, input string message);
    int apply;
    bit old_set;
    bit new_set;
    check(coupling_applies.size() == 1, $sformatf("%s: %0d coupling applies", message, coupling_applies.size()));
    if (coupling_applies.size() > 0) begin
      apply = coupling_applies.pop_front();
      check(apply == e + 7, $sformatf("%s: apply in e + %0d", message, apply - e));
      check(last_couple_write < apply, $sformatf("%s: coefficient written in e + %0d", message, last_couple_write - e));
    end
    coupling_applies.delete();
    for (int lane = 0; lane < 4; lane++) begin
      check(active[lane][8'h40] == expected_set[2 * lane], $sformatf("%s: lane %0d left %h", message, lane, active[lane][8'h40]));
      check(active[lane][8'h41] == expected_set[2 * lane + 1], $sformatf("%s: lane %0d right %h", message, lane, active[lane][8'h41]));
    end
  endtask

  task automatic expect_set(input int set, input int version);
    for (int index = 0; index < 8; index++) begin
      expected_set[index] = coefficient(set, index, version);
    end
  endtask

  // TESTS
  int e;
  int mixed_old;
  int mixed_new;

  initial begin
    rst_n = 1'b0;
    word_valid = 1'b0;
    word = '0;
    fit_write_valid = 1'b0;
    fit_write_set = '0;
    fit_write_low = '0;
    fit_write_high = '0;
    update_valid = 1'b0;
    update_lane = '0;
    update_address = '0;
    update_data = '0;
    fifo_ready = 1'b1;
    cycle = 0;
    errors = 0;
    delayed_reads = 0;
    last_couple_write = -1;
    pair_first_cycle = -10;
    idle(4);
    rst_n = 1'b1;
    idle(2);

    // WRITE_SET, then SELECT_SET of it
    write_set(3, 1);
    idle(2);
    expect_accept(header(4'h1, 4'd8, 24'd3), "write set");
    put(header(4'h2, 4'd0, 24'd3));
    e = last_word_cycle;
    idle(10);
    expect_set(3, 1);
    check_select(e, 3, "select set 3");
    expect_accept(header(4'h2, 4'd0, 24'd3), "select set 3");

    // SELECT_SET right after WRITE_SET: the pair goes first
    write_set(4, 1);
    put(header(4'h2, 4'd0, 24'd4));
    e = last_word_cycle;
    idle(10);
    expect_set(4, 1);
    check_select(e, 4, "select right after write");
    expect_accept(header(4'h1, 4'd8, 24'd4), "write set 4");
    expect_accept(header(4'h2, 4'd0, 24'd4), "select set 4");

    // Busy rule
    put(header(4'h2, 4'd0, 24'd3));
    e = last_word_cycle;
    idle(2);
    put(header(4'h2, 4'd0, 24'd4));
    idle(3);
    put(header(4'h2, 4'd0, 24'd4));
    check(last_word_cycle == e + 7, "busy test timing");
    idle(12);
    expect_set(3, 1);
    check_select(e, 3, "busy select");
    expect_accept(header(4'h2, 4'd0, 24'd3), "busy first");
    expect_error(4, 2, "busy second");
    expect_error(4, 2, "busy at e + 7");
    put(header(4'h2, 4'd0, 24'd4));
    e = last_word_cycle;
    idle(10);
    expect_set(4, 1);
    check_select(e, 4, "select 8 cycles after");
    expect_accept(header(4'h2, 4'd0, 24'd4), "select after busy");

    // SELECT_SET against a fitted pair, swept over the pair's start
    for (int offset = -4; offset <= 4; offset++) begin
      write_set(5, 1);
      idle(12);
      entries.delete();
      fit_write_set = 7'd5;
      for (int index = 0; index < 4; index++) begin
        fit_write_low[32 * index +: 32] = coefficient(5, index, 2);
        fit_write_high[32 * index +: 32] = coefficient(5, index + 4, 2);
      end
      fork
        begin
          idle(4);
          put(header(4'h2, 4'd0, 24'd5));
          e = last_word_cycle;
        end
        begin
          idle(5 + offset);
          fit_write_valid = 1'b1;
          @(negedge clk);
          while (!fit_write_ready) begin
            @(negedge clk);
          end
          step();
          fit_write_valid = 1'b0;
        end
      join
      idle(12);
      check(coupling_applies.size() == 1 && coupling_applies[0] == e + 7, $sformatf("pair offset %0d: apply count", offset));
      coupling_applies.delete();
      expect_set(5, 1);
      if (active[0][8'h40] == expected_set[0]) begin
        mixed_old++;
      end else begin
        expect_set(5, 2);
        mixed_new++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        check(active[lane][8'h40] == expected_set[2 * lane] && active[lane][8'h41] == expected_set[2 * lane + 1],
              $sformatf("pair offset %0d: lane %0d has half a set", offset, lane));
      end
      put(header(4'h2, 4'd0, 24'd5));
      e = last_word_cycle;
      idle(10);
      expect_set(5, 2);
      check_select(e, 5, $sformatf("pair offset %0d: fitted set", offset));
    end
    check(delayed_reads > 0, "no set read was delayed by a begun pair");
    check(mixed_old > 0 && mixed_new > 0, "the sweep did not see both orders");

    // SELECT_SET against a table load from the update side
    entries.delete();
    update_words.delete();
    fork
      begin
        for (int index = 0; index < 40; index++) begin
          update_valid = 1'b1;
          update_lane = 2'(index / 10);
          update_address = 8'(index % 10);
          update_data = 32'h0A00_0000 + 32'(index);
          @(negedge clk);
          while (!update_ready) begin
            @(negedge clk);
          end
          step();
        end
        update_valid = 1'b0;
      end
      begin
        idle(3);
        put(header(4'h2, 4'd0, 24'd3));
        e = last_word_cycle;
        idle(13);
        put(header(4'h2, 4'd0, 24'd4));
      end
    join
    idle(12);
    check(coupling_applies.size() == 2, "table load: two applies");
    if (coupling_applies.size() == 2) begin
      check(coupling_applies[0] == e + 7 && coupling_applies[1] == e + 21, "table load: apply count");
    end
    coupling_applies.delete();
    check(update_words.size() == 40, "table load: words lost");
    for (int index = 0; index < 40; index++) begin
      check(shadow[index / 10][index % 10] == 32'h0A00_0000 + 32'(index), $sformatf("table load: word %0d", index));
    end

    // WRITE_TABLE around a SELECT_SET, then APPLY_TABLES at its count
    entries.delete();
    put(header(4'h2, 4'd0, 24'd3));
    put(header(4'h6, 4'd8, 24'h16));
    for (int index = 0; index < 8; index++) begin
      put(32'hFF00_0000 | 32'(index * 3 + 1));
    end
    put(header(4'h7, 4'd0, 24'd0));
    e = last_word_cycle;
    idle(8);
    check(table_applies.size() == 1 && table_applies[0] == e + 3, "apply tables count");
    table_applies.delete();
    coupling_applies.delete();
    for (int index = 0; index < 8; index++) begin
      check(active[2][8'h18 + index] == 32'(index * 3 + 1), $sformatf("write table entry %0d", index));
    end
    expect_accept(header(4'h2, 4'd0, 24'd3), "table: select");
    expect_accept(header(4'h6, 4'd8, 24'h16), "table: write table");
    expect_accept(header(4'h7, 4'd0, 24'd0), "table: apply tables");

    // CAPTURE, ADAPT and SET_PARAM
    captures.delete();
    put(header(4'h3, 4'd0, 24'h2A7));
    put(header(4'h4, 4'd0, 24'h217));
    put(header(4'h5, 4'd0, 24'h405));
    idle(4);
    check(captures.size() == 1 && captures[0] == 10'h2A7, "capture request");
    captures.delete();
    expect_accept(header(4'h3, 4'd0, 24'h2A7), "capture");
    expect_entry({4'd0, header(4'h4, 4'd0, 24'h217)}, "adapt command");
    expect_accept(header(4'h4, 4'd0, 24'h217), "adapt");
    expect_entry({4'd0, header(4'h5, 4'd0, 24'h405)}, "set param command");
    expect_accept(header(4'h5, 4'd0, 24'h405), "set param");

    // Malformed headers
    put(header(4'h9, 4'd2, 24'd0));
    put(header(4'h2, 4'd0, 24'd3));
    put(header(4'h2, 4'd0, 24'd3));
    put(header(4'h2, 4'd1, 24'd3));
    put(header(4'h3, 4'd0, 24'd0));
    put(header(4'h1, 4'd3, 24'd3));
    for (int index = 0; index < 3; index++) begin
      put(header(4'h2, 4'd0, 24'd3));
    end
    put(header(4'h0, 4'd0, 24'd0));
    put(header(4'h3, 4'd0, 24'h1FF));
    idle(10);
    check(coupling_applies.size() == 0, "malformed: no set change");
    check(captures.size() == 1 && captures[0] == 10'h1FF, "malformed: the packet after is decoded");
    captures.delete();
    expect_error(1, 9, "unknown opcode");
    expect_error(2, 2, "select with a payload");
    expect_error(2, 1, "write set of 3 words");
    expect_error(1, 0, "opcode 0");
    expect_accept(header(4'h3, 4'd0, 24'h1FF), "after malformed");

    // Truncation: a gap of 64 is accepted, 65 truncates
    put(header(4'h1, 4'd8, 24'd6));
    for (int index = 0; index < 8; index++) begin
      idle(63);
      put(coefficient(6, index, 3));
    end
    idle(2);
    expect_accept(header(4'h1, 4'd8, 24'd6), "gap of 64");
    put(header(4'h1, 4'd8, 24'd6));
    put(coefficient(6, 0, 4));
    put(coefficient(6, 1, 4));
    idle(64);
    put(header(4'h2, 4'd0, 24'd6));
    e = last_word_cycle;
    idle(10);
    expect_error(3, 1, "truncated write set");
    expect_accept(header(4'h2, 4'd0, 24'd6), "select after truncation");
    expect_set(6, 3);
    check_select(e, 6, "truncated set left unwritten");

    // Malformed discard: a word 64 clocks after the one before is skipped, 65 end it quietly
    captures.delete();
    entries.delete();
    put(header(4'h9, 4'd2, 24'd0));
    idle(63);
    put(header(4'h3, 4'd0, 24'h0AA));
    idle(64);
    put(header(4'h3, 4'd0, 24'h155));
    idle(4);
    check(captures.size() == 1 && captures[0] == 10'h155, $sformatf("discard end: %0d captures", captures.size()));
    captures.delete();
    expect_error(1, 9, "slow malformed packet");
    expect_accept(header(4'h3, 4'd0, 24'h155), "header after the discard");
    check(entries.size() == 0, $sformatf("discard end: %0d entries left", entries.size()));
    entries.delete();

    // Drops while the command FIFO is full
    fifo_ready = 1'b0;
    idle(1);
    for (int index = 0; index < 6; index++) begin
      put(header(4'h4, 4'd0, 24'(index)));
    end
    idle(2);
    fifo_ready = 1'b1;
    idle(6);
    expect_entry({4'd1, 4'hA, 4'd1, 8'h00, 16'd8}, "drop count");
    for (int index = 0; index < 2; index++) begin
      expect_entry({4'd0, header(4'h4, 4'd0, 24'(index))}, "queued command");
      expect_accept(header(4'h4, 4'd0, 24'(index)), "queued report");
    end
    check(entries.size() == 0, $sformatf("%0d entries left", entries.size()));

    $display("cycles %0d, delayed set reads %0d, sweep saw old %0d and new %0d", cycle, delayed_reads, mixed_old, mixed_new);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
