// Status stream under back-pressure, with drops and their reports.
module status_tb;

  localparam realtime HALF_ADP = 625.0;
  localparam int      CYCLES = 20000;

  logic        adp_clk = 1'b0;
  logic        adp_srst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [35:0] cmd_data = '0;
  logic        engine_cmd_valid;
  logic [31:0] engine_cmd;
  logic        engine_event_valid = 1'b0;
  logic [31:0] engine_event = '0;
  logic        rate_ack = 1'b0;
  logic [31:0] sts_data;
  logic        sts_valid;
  logic        sts_ready = 1'b0;

  int errors = 0;

  always begin
    adp_clk = 1'b1;
    #(HALF_ADP);
    adp_clk = 1'b0;
    #(HALF_ADP);
  end

  hawfinch_status u_status (
    .adp_clk            (adp_clk),
    .adp_srst_n         (adp_srst_n),
    .power_up           (!adp_srst_n),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .engine_cmd_valid   (engine_cmd_valid),
    .engine_cmd         (engine_cmd),
    .engine_event_valid (engine_event_valid),
    .engine_event       (engine_event),
    .rate_ack           (rate_ack),
    .sts_data           (sts_data),
    .sts_valid          (sts_valid),
    .sts_ready          (sts_ready)
  );

  // SOURCES
  // Words carry a running number in 23:0, so order and loss can be checked.
  int offered = 0;
  int commands_sent = 0;
  int commands_seen = 0;
  int rate_changes = 0;
  int phase = 0;

  always @(negedge adp_clk) begin
    int load;
    load = phase == 1 ? 2 : 12;
    engine_event_valid = adp_srst_n && phase != 3 && $urandom_range(load) == 0;
    engine_event       = {4'h5, 4'h0, 24'(offered)};
    if (engine_event_valid) begin
      offered++;
    end
    cmd_valid = adp_srst_n && phase != 3 && $urandom_range(load) == 0;
    if ($urandom_range(3) == 0) begin
      cmd_data = {4'd0, 4'h4, 4'h0, 24'(commands_sent)};
    end else begin
      cmd_data = {4'd1, 4'h1, 4'h0, 24'(offered)};
    end
    if (cmd_valid && cmd_data[35:32] == 4'd0) begin
      commands_sent++;
    end else if (cmd_valid) begin
      offered++;
    end
    if (adp_srst_n && phase != 3 && $urandom_range(300) == 0) begin
      rate_ack = !rate_ack;
      rate_changes++;
    end
    sts_ready = phase == 3 || (phase == 1 ? $urandom_range(9) == 0 : $urandom_range(2) != 0);
  end

  // ENGINE COMMANDS
  always @(posedge adp_clk) begin
    if (adp_srst_n && engine_cmd_valid) begin
      if (engine_cmd[23:0] != 24'(commands_seen)) begin
        $display("ERROR %0t: engine command %0d, expected %0d", $realtime, engine_cmd[23:0], commands_seen);
        errors++;
      end
      commands_seen++;
    end
  end

  // STREAM CHECKS
  logic [31:0] held_data;
  logic        held = 1'b0;
  int          last_number = -1;
  int          received = 0;
  int          dropped = 0;
  int          rate_words = 0;
  logic        rate_expected = 1'b0;

  always @(posedge adp_clk) begin
    if (adp_srst_n && held && (!sts_valid || sts_data !== held_data)) begin
      $display("ERROR %0t: sts_valid or sts_data moved while sts_ready was low", $realtime);
      errors++;
    end
    held      <= sts_valid && !sts_ready;
    held_data <= sts_data;
    if (adp_srst_n && sts_valid && sts_ready) begin
      case (sts_data[31:28])
        4'hA: begin
          if (sts_data[27:24] != 4'd2 || sts_data[15:0] == 16'd0) begin
            $display("ERROR %0t: bad drop report %h", $realtime, sts_data);
            errors++;
          end
          dropped += int'(sts_data[15:0]);
        end
        4'h9: begin
          rate_words++;
        end
        default: begin
          if (int'(sts_data[23:0]) <= last_number) begin
            $display("ERROR %0t: word %0d after %0d", $realtime, sts_data[23:0], last_number);
            errors++;
          end
          last_number = int'(sts_data[23:0]);
          received++;
        end
      endcase
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 10);
    repeat (20) @(posedge adp_clk);
    adp_srst_n = 1'b1;
    if (sts_valid !== 1'b0) begin
      $display("ERROR %0t: sts_valid high out of reset", $realtime);
      errors++;
    end
    repeat (CYCLES / 2) @(posedge adp_clk);
    phase = 1;
    repeat (CYCLES / 4) @(posedge adp_clk);
    phase = 2;
    repeat (CYCLES / 4) @(posedge adp_clk);

    // drain with every source quiet
    phase = 3;
    repeat (40) @(posedge adp_clk);

    if (received + rate_words + dropped != offered + rate_changes) begin
      $display("ERROR: %0d words and %0d rate changes offered, %0d and %0d received, %0d reported dropped",
               offered, rate_changes, received, rate_words, dropped);
      errors++;
    end
    if (commands_seen != commands_sent) begin
      $display("ERROR: %0d engine commands sent, %0d seen", commands_sent, commands_seen);
      errors++;
    end
    $display("words offered %0d, received %0d, dropped %0d; rate words %0d of %0d changes",
             offered, received, dropped, rate_words, rate_changes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
