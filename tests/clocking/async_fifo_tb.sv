// Both FIFO directions under traffic, with one-sided and joint resets.
module async_fifo_tb;

  localparam realtime HALF_A   = 452.1;
  localparam realtime HALF_B   = 678.15;
  localparam realtime HALF_ADP = 625.0;
  localparam realtime RESET_LENGTH = 16 * 2 * HALF_B;
  localparam int      RESETS = 60;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic adp_clk = 1'b0;
  logic lane_run = 1'b1;
  logic rst_n = 1'b0;
  logic adp_rst_n = 1'b0;

  logic lane_clk;
  logic smp_rst_n;
  logic smp_clear;
  logic mute_lane;
  logic adp_srst_n;
  logic adp_clear;
  logic mux_reset_a;
  logic mux_reset_b;
  logic mux_reset_adp;

  int errors = 0;
  bit armed = 1'b0;  // outputs are judged once both resets have acted

  // CLOCKS
  initial begin
    #($urandom_range(900));
    forever begin
      clk_a = 1'b1;
      #(HALF_A);
      clk_a = 1'b0;
      #(HALF_A + $urandom_range(5));
    end
  end

  initial begin
    #($urandom_range(1300));
    forever begin
      clk_b = 1'b1;
      #(HALF_B);
      clk_b = 1'b0;
      #(HALF_B + $urandom_range(5));
    end
  end

  initial begin
    #($urandom_range(1200));
    forever begin
      adp_clk = 1'b1;
      #(HALF_ADP);
      adp_clk = 1'b0;
      #(HALF_ADP + $urandom_range(5));
    end
  end

  // The lane clock stops for up to 8 clk_b periods, as in a rate switch.
  assign lane_clk = clk_b && lane_run;

  initial begin
    forever begin
      #(20000 + $urandom_range(200000));
      @(negedge clk_b);
      lane_run = 1'b0;
      repeat (1 + $urandom_range(7)) @(negedge clk_b);
      lane_run = 1'b1;
    end
  end

  hawfinch_reset_control u_reset_control (
    .lane_clk      (lane_clk),
    .adp_clk       (adp_clk),
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .rst_n         (rst_n),
    .adp_rst_n     (adp_rst_n),
    .mute          (1'b0),
    .smp_rst_n     (smp_rst_n),
    .smp_clear     (smp_clear),
    .mute_lane     (mute_lane),
    .adp_srst_n    (adp_srst_n),
    .adp_clear     (adp_clear),
    .mux_reset_a   (mux_reset_a),
    .mux_reset_b   (mux_reset_b),
    .mux_reset_adp (mux_reset_adp)
  );

  // COMMAND DIRECTION, LANE TO ADAPTATION
  logic        cmd_wr_valid;
  logic        cmd_wr_ready;
  logic [35:0] cmd_wr_data;
  logic        cmd_rd_valid;
  logic        cmd_rd_ready;
  logic [35:0] cmd_rd_data;

  hawfinch_async_fifo #(.WIDTH(36), .DEPTH(8)) u_command_fifo (
    .wr_clk   (lane_clk),
    .wr_clear (smp_clear),
    .wr_valid (cmd_wr_valid),
    .wr_ready (cmd_wr_ready),
    .wr_data  (cmd_wr_data),
    .rd_clk   (adp_clk),
    .rd_clear (adp_clear),
    .rd_valid (cmd_rd_valid),
    .rd_ready (cmd_rd_ready),
    .rd_data  (cmd_rd_data)
  );

  // UPDATE DIRECTION, ADAPTATION TO LANE
  logic        upd_wr_valid;
  logic        upd_wr_ready;
  logic [33:0] upd_wr_data;
  logic        upd_rd_valid;
  logic        upd_rd_ready;
  logic [33:0] upd_rd_data;

  hawfinch_async_fifo #(.WIDTH(34), .DEPTH(8)) u_update_fifo (
    .wr_clk   (adp_clk),
    .wr_clear (adp_clear),
    .wr_valid (upd_wr_valid),
    .wr_ready (upd_wr_ready),
    .wr_data  (upd_wr_data),
    .rd_clk   (lane_clk),
    .rd_clear (smp_clear),
    .rd_valid (upd_rd_valid),
    .rd_ready (upd_rd_ready),
    .rd_data  (upd_rd_data)
  );

  // SCOREBOARD
  // Every word carries a sequence number and a check field. A word may go
  // missing only if a clear began after it was written.
  int clear_events = 0;

  always @(posedge smp_clear or posedge adp_clear) begin
    clear_events++;
  end

  function automatic logic [3:0] check_field(input logic [31:0] sequence_number);
    return sequence_number[3:0] ^ sequence_number[7:4] ^ sequence_number[31:28] ^ 4'h5;
  endfunction

  int cmd_epoch [int];
  int upd_epoch [int];
  int cmd_next = 1;
  int upd_next = 1;
  int cmd_last = 0;
  int upd_last = 0;
  int cmd_reads = 0;
  int upd_reads = 0;
  int cmd_lost = 0;
  int upd_lost = 0;
  int first_after_reset = 0;

  // Each side requests in the first cycle after its reset ends, then at random.
  logic cmd_want;
  logic upd_want;
  logic cmd_take;
  logic upd_take;

  assign cmd_wr_valid = smp_rst_n && cmd_want;
  assign upd_wr_valid = adp_srst_n && upd_want;
  assign cmd_rd_ready = adp_srst_n && cmd_take;
  assign upd_rd_ready = smp_rst_n && upd_take;
  assign cmd_wr_data  = {check_field(cmd_next), 32'(cmd_next)};
  assign upd_wr_data  = {check_field(upd_next)[1:0], 32'(upd_next)};

  always @(posedge lane_clk) begin
    if (cmd_wr_valid && cmd_wr_ready) begin
      cmd_epoch[cmd_next] = clear_events;
      cmd_next <= cmd_next + 1;
    end
    cmd_want <= !smp_rst_n || $urandom_range(3) != 0;
    upd_take <= !smp_rst_n || $urandom_range(2) != 0;
  end

  always @(posedge adp_clk) begin
    if (upd_wr_valid && upd_wr_ready) begin
      upd_epoch[upd_next] = clear_events;
      upd_next <= upd_next + 1;
    end
    upd_want <= !adp_srst_n || $urandom_range(3) != 0;
    cmd_take <= !adp_srst_n || $urandom_range(2) != 0;
  end

  task automatic check_read(input string name, input int value, input logic [3:0] check,
                            input logic [3:0] expected_check, ref int last, ref int epoch [int],
                            ref int lost);
    if (!epoch.exists(value)) begin
      $display("ERROR %0t: %s read %0d, never written", $realtime, name, value);
      errors++;
    end else if (value <= last) begin
      $display("ERROR %0t: %s read %0d after %0d", $realtime, name, value, last);
      errors++;
    end else begin
      if (check !== expected_check) begin
        $display("ERROR %0t: %s word %0d corrupted", $realtime, name, value);
        errors++;
      end
      for (int s = last + 1; s < value; s++) begin
        if (epoch.exists(s) && epoch[s] == clear_events) begin
          $display("ERROR %0t: %s lost %0d with no clear", $realtime, name, s);
          errors++;
        end
        lost++;
      end
      last = value;
    end
  endtask

  always @(posedge adp_clk) begin
    if (armed && cmd_rd_valid && cmd_rd_ready) begin
      check_read("command", int'(cmd_rd_data[31:0]), cmd_rd_data[35:32],
                 check_field(cmd_rd_data[31:0]), cmd_last, cmd_epoch, cmd_lost);
      cmd_reads++;
    end
  end

  always @(posedge lane_clk) begin
    if (armed && upd_rd_valid && upd_rd_ready) begin
      check_read("update", int'(upd_rd_data[31:0]), {2'b00, upd_rd_data[33:32]},
                 {2'b00, check_field(upd_rd_data[31:0])[1:0]}, upd_last, upd_epoch, upd_lost);
      upd_reads++;
    end
  end

  // Neither FIFO may show a word while its own side is still in reset.
  always @(posedge adp_clk) begin
    if (armed && !adp_srst_n && cmd_rd_valid) begin
      $display("ERROR %0t: command FIFO valid during adaptation reset", $realtime);
      errors++;
    end
    if (armed && !adp_srst_n && upd_wr_ready) begin
      $display("ERROR %0t: update FIFO ready during adaptation reset", $realtime);
      errors++;
    end
  end

  always @(posedge lane_clk) begin
    if (armed && !smp_rst_n && (upd_rd_valid || cmd_wr_ready)) begin
      $display("ERROR %0t: lane side of a FIFO open during sample reset", $realtime);
      errors++;
    end
  end

  // SEQUENCE
  int reset_kind_count[3];

  task automatic expect_traffic(input string where);
    int cmd_start;
    int upd_start;
    cmd_start = cmd_reads;
    upd_start = upd_reads;
    #(300000);
    if (cmd_reads == cmd_start || upd_reads == upd_start) begin
      $display("ERROR %0t: traffic stopped (%s)", $realtime, where);
      errors++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 10);
    #(RESET_LENGTH);
    armed = 1'b1;
    #($urandom_range(10000));
    rst_n = 1'b1;
    adp_rst_n = 1'b1;
    expect_traffic("power-up");

    for (int i = 0; i < RESETS; i++) begin
      int kind;
      kind = $urandom_range(2);
      #($urandom_range(60000));
      if (kind != 1) begin
        rst_n = 1'b0;
      end
      if (kind != 0) begin
        adp_rst_n = 1'b0;
      end
      #(RESET_LENGTH);
      rst_n = 1'b1;
      adp_rst_n = 1'b1;
      reset_kind_count[kind]++;
      if (i % 10 == 9) begin
        expect_traffic("after reset");
      end
    end
    expect_traffic("end");

    $display("resets: rst_n alone %0d, adp_rst_n alone %0d, both %0d",
             reset_kind_count[0], reset_kind_count[1], reset_kind_count[2]);
    $display("command: %0d words read, %0d lost in clears; update: %0d read, %0d lost",
             cmd_reads, cmd_lost, upd_reads, upd_lost);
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
