// Fitted frames against muted rate switches, through the clock mux, the update receiver and coupling control.
module switch_tb;

  import hawfinch_pkg::*;

  localparam realtime HALF_A      = 452.1;
  localparam realtime HALF_B      = 678.15;
  localparam realtime HALF_ADP    = 625.0;
  localparam int      TABLE_WORDS = 4 * MEM_TAPS * 16;
  localparam int      FRAME_WORDS = TABLE_WORDS + 8;
  localparam int      LAST_EDGE   = 6;               // release edges 1 to 6 after the target change
  localparam int      SEEDS [6]   = '{1, 2, 3, 4, 5, 6};

  // CLOCKS
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_adp = 1'b0;

  initial begin
    #(137.0);
    forever begin
      clk_a = 1'b1;
      #(HALF_A);
      clk_a = 1'b0;
      #(HALF_A);
    end
  end

  initial begin
    #(411.0);
    forever begin
      clk_b = 1'b1;
      #(HALF_B);
      clk_b = 1'b0;
      #(HALF_B);
    end
  end

  initial begin
    #(290.0);
    forever begin
      clk_adp = 1'b1;
      #(HALF_ADP);
      clk_adp = 1'b0;
      #(HALF_ADP);
    end
  end

  // DESIGN
  logic             mux_reset;
  logic             rate_sel = 1'b0;
  logic             mute = 1'b0;
  logic             gated_lane_clk;
  logic             lane_clk;
  logic             rate_ack;
  logic             rate_lane;
  logic             smp_rst_n;
  logic             smp_clear;
  logic             update_fifo_valid = 1'b0;
  logic [33:0]      update_fifo_data = '0;
  logic             update_fifo_ready;
  logic             update_valid;
  logic [1:0]       update_lane;
  logic [7:0]       update_address;
  logic [31:0]      update_data;
  logic             fit_write_valid;
  logic [6:0]       fit_write_set;
  logic [127:0]     fit_write_low;
  logic [127:0]     fit_write_high;
  logic             fit_write_ready;
  logic             apply_tables;
  logic             report_valid;
  logic [31:0]      report;
  logic             frame_request_lane = 1'b0;
  logic             frame_done;
  logic             set_collecting = 1'b0;    // stands for the decoder receiving a WRITE_SET
  logic             coupling_enable;
  logic             coupling_write;
  logic [7:0]       coupling_address;
  logic [127:0]     coupling_write_data;
  logic [127:0]     coupling_read_data;
  logic [3:0]       couple_write;
  logic [3:0][7:0]  couple_address;
  logic [3:0][31:0] couple_data;
  logic             apply_coupling;

  hawfinch_clock_mux u_clock_mux (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .adp_clk   (clk_adp),
    .lane_clk  (lane_clk),
    .reset_a   (mux_reset),
    .reset_b   (mux_reset),
    .reset_adp (mux_reset),
    .rate_sel  (rate_sel),
    .mute      (mute),
    .gated_clk (gated_lane_clk),
    .rate_ack  (rate_ack),
    .rate_lane (rate_lane)
  );

  hawfinch_clock_select u_lane_clock_select (
    .functional_clk (gated_lane_clk),
    .test_clk       (1'b0),
    .select_test    (1'b0),
    .clk_out        (lane_clk)
  );

  // The configuration bus is left out, so table words are always taken.
  hawfinch_update_receiver u_update_receiver (
    .clk             (lane_clk),
    .clear           (smp_clear),
    .rate_lane       (rate_lane),
    .fifo_valid      (update_fifo_valid),
    .fifo_data       (update_fifo_data),
    .fifo_ready      (update_fifo_ready),
    .update_valid    (update_valid),
    .update_lane     (update_lane),
    .update_address  (update_address),
    .update_data     (update_data),
    .update_ready    (1'b1),
    .fit_write_valid (fit_write_valid),
    .fit_write_set   (fit_write_set),
    .fit_write_low   (fit_write_low),
    .fit_write_high  (fit_write_high),
    .fit_write_ready (fit_write_ready),
    .apply_tables    (apply_tables),
    .report_valid    (report_valid),
    .report          (report),
    .frame_request   (frame_request_lane),
    .frame_done      (frame_done)
  );

  hawfinch_coupling_control u_coupling_control (
    .clk               (lane_clk),
    .rst_n             (smp_rst_n),
    .select_valid      (1'b0),
    .select_set        (7'd0),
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
    .memory_enable     (coupling_enable),
    .memory_write      (coupling_write),
    .memory_address    (coupling_address),
    .memory_write_data (coupling_write_data),
    .memory_read_data  (coupling_read_data),
    .couple_write      (couple_write),
    .couple_address    (couple_address),
    .couple_data       (couple_data),
    .apply_coupling    (apply_coupling)
  );

  hawfinch_coupling_memory u_coupling_memory (
    .clk        (lane_clk),
    .enable     (coupling_enable),
    .write      (coupling_write),
    .address    (coupling_address),
    .write_data (coupling_write_data),
    .read_data  (coupling_read_data)
  );

  // BENCH STATE
  typedef enum {FRAME_NONE, FRAME_OPEN, FRAME_COMMIT} frame_state_t;

  int           errors = 0;
  bit           judging = 1'b0;
  logic [33:0]  words [$];              // update FIFO content, head first
  bit           hold_last = 1'b0;       // the last word waits for release_edge
  int           release_edge;
  bit           free_pending = 1'b0;    // set_collecting falls at free_edge
  int           free_edge;
  bit           collect_start = 1'b0;
  bit           armed = 1'b0;           // counting lane edges after the target change
  int           edge_count;
  bit           edge_sources [$];
  int           shown_at;
  int           freed_at;

  frame_state_t model_state = FRAME_NONE;
  bit           frame_rate;
  logic [6:0]   frame_set;
  logic [31:0]  frame_coefficients [8];
  bit           report_due = 1'b0;
  logic [31:0]  report_expected;
  bit           apply_due = 1'b0;
  bit           write_seen;
  bit           discard_seen;
  int           write_edge;
  int           discard_edge;

  function automatic string clock_name(input bit source);
    return source ? "clk_b" : "clk_a";
  endfunction

  function automatic string edge_name(input bit source);
    if (armed) begin
      return $sformatf("lane edge %0d after the target change (%s)", edge_count, clock_name(source));
    end
    return $sformatf("a lane edge from %s", clock_name(source));
  endfunction

  task automatic fail(input string message);
    if (errors < 40) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
    errors++;
  endtask

  // LANE EDGES
  // Every decision that a lane edge registers is judged against the source of that edge: the pair
  // of a frame may be written only at an edge from its tag's clock, and the first edge from the
  // other clock that finds the frame at its last coefficient or waiting for the pair discards it.
  // All reads here see the values from before the edge.
  always @(posedge lane_clk) begin
    bit source;
    bit expect_write;
    bit pair_start;

    source = u_clock_mux.gated_b;
    if (u_clock_mux.gated_a === u_clock_mux.gated_b) begin
      fail("lane edge from both gates or neither");
    end
    if (armed) begin
      edge_count++;
      edge_sources.push_back(source);
    end

    if (judging) begin
      // outcome registered at the edge before
      if (report_due) begin
        if (report_valid !== 1'b1) begin
          fail($sformatf("no report, expected %h", report_expected));
        end else if (report !== report_expected) begin
          fail($sformatf("report %h, expected %h", report, report_expected));
        end else if (frame_request_lane && frame_done !== 1'b1) begin
          fail("loader not answered");
        end
      end else if (report_valid === 1'b1) begin
        fail($sformatf("report %h with none expected", report));
      end
      if (apply_tables !== apply_due) begin
        fail($sformatf("apply_tables %b, expected %b", apply_tables, apply_due));
      end
      report_due = 1'b0;
      apply_due = 1'b0;

      // outcome registered at this edge
      expect_write = 1'b0;
      pair_start = fit_write_valid === 1'b1 && fit_write_ready === 1'b1;
      case (model_state)
        FRAME_OPEN: begin
          if (update_fifo_valid && update_fifo_ready && update_fifo_data[32]) begin
            if (source == frame_rate) begin
              model_state = FRAME_COMMIT;
            end else begin
              discard(source);
            end
          end
        end
        FRAME_COMMIT: begin
          if (source != frame_rate) begin
            discard(source);
          end else if (!set_collecting) begin
            expect_write = 1'b1;
            model_state = FRAME_NONE;
            report_due = 1'b1;
            report_expected = {4'h8, 19'd0, frame_set, 1'b0, frame_rate};
            apply_due = 1'b1;
            write_seen = 1'b1;
            write_edge = edge_count;
          end
        end
        default: begin
        end
      endcase

      if (pair_start && !expect_write) begin
        fail($sformatf("pair of a frame tagged %s written at %s", frame_rate ? "B" : "A", edge_name(source)));
      end else if (!pair_start && expect_write) begin
        fail($sformatf("pair of a frame tagged %s not written at %s with coupling control free",
                       frame_rate ? "B" : "A", edge_name(source)));
      end
      if (pair_start && (fit_write_set !== frame_set
          || fit_write_low !== {frame_coefficients[3], frame_coefficients[2], frame_coefficients[1], frame_coefficients[0]}
          || fit_write_high !== {frame_coefficients[7], frame_coefficients[6], frame_coefficients[5], frame_coefficients[4]})) begin
        fail("pair holds other coefficients than the frame's");
      end
      if ((coupling_enable && coupling_write && !coupling_address[0]) !== pair_start) begin
        fail("coupling memory write does not follow the pair handshake");
      end
    end

    // update FIFO read side
    if (update_fifo_valid && update_fifo_ready) begin
      void'(words.pop_front());
    end
    if (hold_last && armed && edge_count >= release_edge) begin
      hold_last = 1'b0;
      shown_at = edge_count;
    end
    if (words.size() > 0 && !(hold_last && words.size() == 1)) begin
      update_fifo_valid <= 1'b1;
      update_fifo_data <= words[0];
    end else begin
      update_fifo_valid <= 1'b0;
    end

    // WRITE_SET stand-in
    if (collect_start) begin
      collect_start = 1'b0;
      set_collecting <= 1'b1;
    end
    if (free_pending && armed && edge_count >= free_edge) begin
      free_pending = 1'b0;
      freed_at = edge_count;
      set_collecting <= 1'b0;
    end
  end

  function automatic void discard(input bit source);
    model_state = FRAME_NONE;
    report_due = 1'b1;
    report_expected = {4'h7, 19'd0, frame_set, source, frame_rate};
    apply_due = 1'b0;
    discard_seen = 1'b1;
    discard_edge = edge_count;
  endfunction

  // STIMULUS
  int unsigned draw_state;

  function automatic int draw(input int range);
    draw_state = draw_state * 32'd1103515245 + 32'd12345;
    return int'((draw_state >> 8) % range);
  endfunction

  task automatic step();
    @(posedge lane_clk);
    #1;
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge lane_clk);
    #1;
  endtask

  // The frame goes whole into the FIFO stand-in; hold keeps its last word back.
  task automatic queue_frame(input bit rate, input int set, input bit hold);
    frame_rate = rate;
    frame_set = 7'(set);
    for (int index = 0; index < 8; index++) begin
      frame_coefficients[index] = {8'(set), 8'h5c, 16'(index)};
    end
    write_seen = 1'b0;
    discard_seen = 1'b0;
    hold_last = hold;
    model_state = FRAME_OPEN;
    frame_request_lane = 1'b1;
    words.push_back({2'b10, 16'(FRAME_WORDS), 7'd0, rate, 1'b0, 7'(set)});
    for (int index = 0; index < TABLE_WORDS; index++) begin
      words.push_back({2'b00, 8'(set), 24'(index)});
    end
    for (int index = 0; index < 8; index++) begin
      words.push_back({1'b0, index == 7, frame_coefficients[index]});
    end
  endtask

  // The loader lowers its request once answered.
  task automatic close_frame(input string where);
    int edges;
    edges = 0;
    while (model_state != FRAME_NONE && edges < 2000) begin
      step();
      edges++;
    end
    wait_edges(2);
    if (model_state != FRAME_NONE) begin
      fail($sformatf("%s: frame has no outcome", where));
    end else if (frame_done !== 1'b1) begin
      fail($sformatf("%s: no answer to the loader", where));
    end
    frame_request_lane = 1'b0;
    wait_edges(3);
    if (frame_done !== 1'b0) begin
      fail($sformatf("%s: answer held after the request fell", where));
    end
  endtask

  // COVERAGE
  // Counted by direction (0 for A to B) against the edges seen, not the edges asked for.
  int switches [2];
  int shown_before_last [2];    // popped at the last old-source edge
  int shown_last [2];           // shown from the last old-source edge, popped at the first new one
  int shown_first_new [2];
  int freed_last [2];
  int freed_first_new [2];      // coupling control free from the first new-source edge on
  int written [2];
  int discarded [2];
  int old_edges_max = 0;
  int old_edges_min = 1000;

  // A muted switch with a frame of the old rate at its last coefficient (busy = 0) or waiting for
  // coupling control in its commit state (busy = 1).
  task automatic muted_switch(input bit busy, input int edge_number, input int set);
    bit    old_rate;
    bit    new_rate;
    int    last_old;
    int    edges;
    string where;

    old_rate = rate_sel;
    new_rate = !old_rate;
    where = $sformatf("switch to %s, %s, edge %0d", new_rate ? "B" : "A", busy ? "pair held" : "last word held", edge_number);

    if (busy) begin
      collect_start = 1'b1;
      step();
      step();
    end
    queue_frame(old_rate, set, !busy);
    edges = 0;
    while ((words.size() > (busy ? 0 : 1) || (busy && model_state != FRAME_COMMIT)) && edges < 1000) begin
      step();
      edges++;
    end
    wait_edges(2 + draw(4));
    if (model_state != (busy ? FRAME_COMMIT : FRAME_OPEN)) begin
      fail($sformatf("%s: frame not at its hold point", where));
    end

    mute = 1'b1;
    #(draw(6000) + 0.1 * draw(10));
    release_edge = edge_number;
    free_edge = edge_number;
    free_pending = busy;
    edge_sources.delete();
    edge_count = 0;
    rate_sel = new_rate;
    wait (u_clock_mux.target === new_rate);
    armed = 1'b1;
    edges = 0;
    while ((rate_ack !== new_rate || edge_count < LAST_EDGE + 8) && edges < 100000) begin
      #(100);
      edges++;
    end
    wait_edges(1);
    armed = 1'b0;
    if (rate_ack !== new_rate) begin
      fail($sformatf("%s: rate_ack stuck", where));
    end
    close_frame(where);
    mute = 1'b0;

    // place of the release against the last old-source edge
    last_old = 0;
    for (int index = 0; index < edge_sources.size(); index++) begin
      if (edge_sources[index] == old_rate) begin
        last_old = index + 1;
      end
    end
    if (last_old == 0 || last_old >= edge_sources.size() || edge_sources[last_old] != new_rate) begin
      fail($sformatf("%s: no lane edge from the new source after the last old one", where));
    end
    if (last_old > old_edges_max) old_edges_max = last_old;
    if (last_old < old_edges_min) old_edges_min = last_old;
    switches[new_rate]++;
    if (!busy) begin
      if (shown_at == last_old - 1) shown_before_last[new_rate]++;
      if (shown_at == last_old) shown_last[new_rate]++;
      if (shown_at == last_old + 1) shown_first_new[new_rate]++;
    end else begin
      if (freed_at == last_old) freed_last[new_rate]++;
      if (freed_at == last_old + 1) freed_first_new[new_rate]++;
    end
    if (write_seen) written[new_rate]++;
    if (discard_seen) discarded[new_rate]++;
    wait_edges(20 + draw(20));
  endtask

  // SEQUENCE
  int set;

  initial begin
    mux_reset = 1'b1;
    smp_rst_n = 1'b0;
    smp_clear = 1'b1;
    #(20000.3);
    mux_reset = 1'b0;
    wait_edges(40);
    smp_rst_n = 1'b1;
    smp_clear = 1'b0;
    wait_edges(8);
    judging = 1'b1;

    // a frame with no switch
    queue_frame(1'b0, 3, 1'b0);
    close_frame("frame at rate A");

    set = 0;
    foreach (SEEDS[round]) begin
      draw_state = SEEDS[round];
      for (int busy = 0; busy < 2; busy++) begin
        for (int edge_number = 1; edge_number <= LAST_EDGE; edge_number++) begin
          muted_switch(busy[0], edge_number, set % 128);
          muted_switch(busy[0], edge_number, (set + 1) % 128);
          set += 2;
        end
      end
    end

    // a frame at rate A after the switches
    queue_frame(1'b0, 5, 1'b0);
    close_frame("frame at rate A after the switches");

    for (int new_rate = 1; new_rate >= 0; new_rate--) begin
      $display("%s: %0d switches, frames written %0d, discarded %0d", new_rate ? "A to B" : "B to A",
               switches[new_rate], written[new_rate], discarded[new_rate]);
      $display("  last coefficient popped at the last %s edge %0d, shown from it %0d, popped at the second %s edge %0d",
               clock_name(!new_rate), shown_before_last[new_rate], shown_last[new_rate],
               clock_name(new_rate), shown_first_new[new_rate]);
      $display("  held pair freed at the last %s edge %0d, at the first %s edge %0d",
               clock_name(!new_rate), freed_last[new_rate], clock_name(new_rate), freed_first_new[new_rate]);
      if (shown_before_last[new_rate] == 0 || shown_last[new_rate] == 0 || freed_last[new_rate] == 0
          || freed_first_new[new_rate] == 0) begin
        fail($sformatf("%s: a release place around the break was never reached", new_rate ? "A to B" : "B to A"));
      end
    end
    $display("old-source lane edges after the target change %0d to %0d", old_edges_min, old_edges_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(200000000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
