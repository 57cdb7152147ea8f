// Hawfinch-DPD cluster: four lanes, their lane-clock control and the adaptation engine.
module hawfinch (
  input  logic [31:0] cfr0_data,
  input  logic [31:0] cfr1_data,
  input  logic [31:0] cfr2_data,
  input  logic [31:0] cfr3_data,
  input  logic        cfr0_valid,
  input  logic        cfr1_valid,
  input  logic        cfr2_valid,
  input  logic        cfr3_valid,
  input  logic        cfr0_cfg,

  output logic [31:0] dac0_data,
  output logic [31:0] dac1_data,
  output logic [31:0] dac2_data,
  output logic [31:0] dac3_data,
  output logic        dac0_valid,
  output logic        dac1_valid,
  output logic        dac2_valid,
  output logic        dac3_valid,

  input  logic [31:0] obs_data,
  input  logic        obs_valid,

  output logic [31:0] sts_data,
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic        rate_ack,

  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        clk_adp,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        adp_rst_n,
  input  logic        rate_sel,
  input  logic        mute,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out
);

  // CLOCKS AND RESETS
  logic gated_lane_clk;
  logic lane_clk;
  logic adp_clk;
  logic smp_rst_n;
  logic smp_clear;
  logic mute_lane;
  logic rate_lane;
  logic adp_srst_n;
  logic adp_clear;
  logic mux_reset_a;
  logic mux_reset_b;
  logic mux_reset_adp;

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
    .gated_clk (gated_lane_clk),
    .rate_ack  (rate_ack),
    .rate_lane (rate_lane)
  );

  hawfinch_clock_select u_lane_clock_select (
    .functional_clk (gated_lane_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (lane_clk)
  );

  hawfinch_clock_select u_adp_clock_select (
    .functional_clk (clk_adp),
    .test_clk       (scan_clk),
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

  // PATH-0 TAP
  logic        config_valid;
  logic [31:0] config_word;

  always_ff @(posedge lane_clk) begin
    if (!smp_rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfr0_valid && cfr0_cfg;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (cfr0_valid && cfr0_cfg) begin
      config_word <= cfr0_data;
    end
  end

  // LANES
  logic [3:0][31:0] lane_in_data;
  logic [3:0]       lane_in_valid;
  logic [3:0][31:0] lane_out_data;
  logic [3:0]       lane_out_valid;
  logic [3:0][31:0] nbr_data;
  logic [3:0]       nbr_valid;
  logic [3:0][31:0] left_data;
  logic [3:0]       left_valid;
  logic [3:0][31:0] right_data;
  logic [3:0]       right_valid;
  logic [3:0]       lane_cfg_write;
  logic [3:0][7:0]  lane_cfg_addr;
  logic [3:0][31:0] lane_cfg_data;
  logic             lane_apply_tables;
  logic             lane_apply_coupling;

  assign lane_in_data = {cfr3_data, cfr2_data, cfr1_data, cfr0_data};
  assign lane_in_valid = {cfr3_valid, cfr2_valid, cfr1_valid, cfr0_valid && !cfr0_cfg};

  hawfinch_lane u_lane0 (
    .clk                (lane_clk),
    .rst_n              (smp_rst_n),
    .in_data            (lane_in_data[0]),
    .in_valid           (lane_in_valid[0]),
    .out_data           (lane_out_data[0]),
    .out_valid          (lane_out_valid[0]),
    .nbr_data           (nbr_data[0]),
    .nbr_valid          (nbr_valid[0]),
    .left_data          (left_data[0]),
    .left_valid         (left_valid[0]),
    .right_data         (right_data[0]),
    .right_valid        (right_valid[0]),
    .cfg_write          (lane_cfg_write[0]),
    .cfg_addr           (lane_cfg_addr[0]),
    .cfg_data           (lane_cfg_data[0]),
    .cfg_apply_tables   (lane_apply_tables),
    .cfg_apply_coupling (lane_apply_coupling),
    .mute               (mute_lane),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  hawfinch_lane u_lane1 (
    .clk                (lane_clk),
    .rst_n              (smp_rst_n),
    .in_data            (lane_in_data[1]),
    .in_valid           (lane_in_valid[1]),
    .out_data           (lane_out_data[1]),
    .out_valid          (lane_out_valid[1]),
    .nbr_data           (nbr_data[1]),
    .nbr_valid          (nbr_valid[1]),
    .left_data          (left_data[1]),
    .left_valid         (left_valid[1]),
    .right_data         (right_data[1]),
    .right_valid        (right_valid[1]),
    .cfg_write          (lane_cfg_write[1]),
    .cfg_addr           (lane_cfg_addr[1]),
    .cfg_data           (lane_cfg_data[1]),
    .cfg_apply_tables   (lane_apply_tables),
    .cfg_apply_coupling (lane_apply_coupling),
    .mute               (mute_lane),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  hawfinch_lane u_lane2 (
    .clk                (lane_clk),
    .rst_n              (smp_rst_n),
    .in_data            (lane_in_data[2]),
    .in_valid           (lane_in_valid[2]),
    .out_data           (lane_out_data[2]),
    .out_valid          (lane_out_valid[2]),
    .nbr_data           (nbr_data[2]),
    .nbr_valid          (nbr_valid[2]),
    .left_data          (left_data[2]),
    .left_valid         (left_valid[2]),
    .right_data         (right_data[2]),
    .right_valid        (right_valid[2]),
    .cfg_write          (lane_cfg_write[2]),
    .cfg_addr           (lane_cfg_addr[2]),
    .cfg_data           (lane_cfg_data[2]),
    .cfg_apply_tables   (lane_apply_tables),
    .cfg_apply_coupling (lane_apply_coupling),
    .mute               (mute_lane),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  hawfinch_lane u_lane3 (
    .clk                (lane_clk),
    .rst_n              (smp_rst_n),
    .in_data            (lane_in_data[3]),
    .in_valid           (lane_in_valid[3]),
    .out_data           (lane_out_data[3]),
    .out_valid          (lane_out_valid[3]),
    .nbr_data           (nbr_data[3]),
    .nbr_valid          (nbr_valid[3]),
    .left_data          (left_data[3]),
    .left_valid         (left_valid[3]),
    .right_data         (right_data[3]),
    .right_valid        (right_valid[3]),
    .cfg_write          (lane_cfg_write[3]),
    .cfg_addr           (lane_cfg_addr[3]),
    .cfg_data           (lane_cfg_data[3]),
    .cfg_apply_tables   (lane_apply_tables),
    .cfg_apply_coupling (lane_apply_coupling),
    .mute               (mute_lane),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  assign dac0_data = lane_out_data[0];
  assign dac1_data = lane_out_data[1];
  assign dac2_data = lane_out_data[2];
  assign dac3_data = lane_out_data[3];
  assign dac0_valid = lane_out_valid[0];
  assign dac1_valid = lane_out_valid[1];
  assign dac2_valid = lane_out_valid[2];
  assign dac3_valid = lane_out_valid[3];

  // The top's own chains are stitched in the layout, after the flops are
  // swapped; each lane brings its four chains out on its own bits.
  assign scan_out[22:16] = 7'h0;

  // NEIGHBOUR EXCHANGE
  logic [3:0][31:0] link_z;

  hawfinch_exchange u_exchange (
    .clk         (lane_clk),
    .nbr_data    (nbr_data),
    .nbr_valid   (nbr_valid),
    .left_data   (left_data),
    .left_valid  (left_valid),
    .right_data  (right_data),
    .right_valid (right_valid),
    .link_z      (link_z)
  );

  // PACKET DECODER
  logic         table_valid;
  logic [1:0]   table_lane;
  logic [7:0]   table_address;
  logic [31:0]  table_data;
  logic         table_ready;
  logic         decoder_apply_tables;
  logic         set_write_valid;
  logic [6:0]   set_write_set;
  logic [127:0] set_write_low;
  logic [127:0] set_write_high;
  logic         set_write_ready;
  logic         set_collecting;
  logic         select_valid;
  logic [6:0]   select_set;
  logic         capture_request;
  logic [1:0]   capture_path;
  logic [7:0]   capture_delay;
  logic         command_valid;
  logic [31:0]  command;
  logic         decoder_report_valid;
  logic [31:0]  decoder_report;

  hawfinch_packet_decoder u_decoder (
    .clk             (lane_clk),
    .rst_n           (smp_rst_n),
    .word_valid      (config_valid),
    .word            (config_word),
    .table_valid     (table_valid),
    .table_lane      (table_lane),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_ready     (table_ready),
    .apply_tables    (decoder_apply_tables),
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
    .report_valid    (decoder_report_valid),
    .report          (decoder_report)
  );

  // COUPLING CONTROL AND MEMORY
  logic             fit_write_valid;
  logic [6:0]       fit_write_set;
  logic [127:0]     fit_write_low;
  logic [127:0]     fit_write_high;
  logic             fit_write_ready;
  logic             coupling_enable;
  logic             coupling_write;
  logic [7:0]       coupling_address;
  logic [127:0]     coupling_write_data;
  logic [127:0]     coupling_read_data;
  logic [3:0]       couple_write;
  logic [3:0][7:0]  couple_address;
  logic [3:0][31:0] couple_data;

  hawfinch_coupling_control u_coupling_control (
    .clk               (lane_clk),
    .rst_n             (smp_rst_n),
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
    .memory_enable     (coupling_enable),
    .memory_write      (coupling_write),
    .memory_address    (coupling_address),
    .memory_write_data (coupling_write_data),
    .memory_read_data  (coupling_read_data),
    .couple_write      (couple_write),
    .couple_address    (couple_address),
    .couple_data       (couple_data),
    .apply_coupling    (lane_apply_coupling)
  );

  hawfinch_coupling_memory u_coupling_memory (
    .clk        (lane_clk),
    .enable     (coupling_enable),
    .write      (coupling_write),
    .address    (coupling_address),
    .write_data (coupling_write_data),
    .read_data  (coupling_read_data)
  );

  // LANE CONFIGURATION BUSES
  logic        update_valid;
  logic [1:0]  update_lane;
  logic [7:0]  update_address;
  logic [31:0] update_data;
  logic        update_ready;
  logic        receiver_apply_tables;

  hawfinch_config_bus u_config_bus (
    .clk            (lane_clk),
    .rst_n          (smp_rst_n),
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
    .lane_write     (lane_cfg_write),
    .lane_address   (lane_cfg_addr),
    .lane_data      (lane_cfg_data)
  );

  assign lane_apply_tables = decoder_apply_tables || receiver_apply_tables;

  // UPDATE FIFO AND RECEIVER
  logic        loader_valid;
  logic        loader_ready;
  logic [33:0] loader_data;
  logic        update_fifo_valid;
  logic        update_fifo_ready;
  logic [33:0] update_fifo_data;
  logic        receiver_report_valid;
  logic [31:0] receiver_report;
  logic        frame_request;
  logic        frame_done;
  logic        frame_done_adp;
  logic        frame_request_lane;

  hawfinch_async_fifo #(.WIDTH(34), .DEPTH(8)) u_update_fifo (
    .wr_clk   (adp_clk),
    .wr_clear (adp_clear),
    .wr_valid (loader_valid),
    .wr_ready (loader_ready),
    .wr_data  (loader_data),
    .rd_clk   (lane_clk),
    .rd_clear (smp_clear),
    .rd_valid (update_fifo_valid),
    .rd_ready (update_fifo_ready),
    .rd_data  (update_fifo_data)
  );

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
    .update_ready    (update_ready),
    .fit_write_valid (fit_write_valid),
    .fit_write_set   (fit_write_set),
    .fit_write_low   (fit_write_low),
    .fit_write_high  (fit_write_high),
    .fit_write_ready (fit_write_ready),
    .apply_tables    (receiver_apply_tables),
    .report_valid    (receiver_report_valid),
    .report          (receiver_report),
    .frame_request   (frame_request_lane),
    .frame_done      (frame_done)
  );

  // FRAME HANDSHAKE
  hawfinch_sync u_frame_request_sync (
    .clk (lane_clk),
    .d   (frame_request),
    .q   (frame_request_lane)
  );

  hawfinch_sync u_frame_done_sync (
    .clk (adp_clk),
    .d   (frame_done),
    .q   (frame_done_adp)
  );

  // COMMAND FIFO
  logic        report_fifo_valid;
  logic        report_fifo_ready;
  logic [35:0] report_fifo_data;
  logic        command_fifo_valid;
  logic        command_fifo_ready;
  logic [35:0] command_fifo_data;

  hawfinch_report_mux u_report_mux (
    .clk                   (lane_clk),
    .reset                 (!smp_rst_n),
    .clear                 (smp_clear),
    .command_valid         (command_valid),
    .command               (command),
    .decoder_report_valid  (decoder_report_valid),
    .decoder_report        (decoder_report),
    .receiver_report_valid (receiver_report_valid),
    .receiver_report       (receiver_report),
    .fifo_valid            (report_fifo_valid),
    .fifo_data             (report_fifo_data),
    .fifo_ready            (report_fifo_ready)
  );

  hawfinch_async_fifo #(.WIDTH(36), .DEPTH(8)) u_command_fifo (
    .wr_clk   (lane_clk),
    .wr_clear (smp_clear),
    .wr_valid (report_fifo_valid),
    .wr_ready (report_fifo_ready),
    .wr_data  (report_fifo_data),
    .rd_clk   (adp_clk),
    .rd_clear (adp_clear),
    .rd_valid (command_fifo_valid),
    .rd_ready (command_fifo_ready),
    .rd_data  (command_fifo_data)
  );

  // CAPTURE
  logic             capture_owned;
  logic [13:0]      capture_status;
  logic             capture_release;
  logic             capture_read_enable;
  logic [6:0]       capture_read_address;
  logic [4:0][63:0] capture_read_data;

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

  // STATUS
  logic        engine_cmd_valid;
  logic [31:0] engine_cmd;
  logic        engine_event_valid;
  logic [31:0] engine_event;

  hawfinch_status u_status (
    .adp_clk            (adp_clk),
    .adp_srst_n         (adp_srst_n),
    .power_up           (mux_reset_adp),
    .cmd_valid          (command_fifo_valid),
    .cmd_ready          (command_fifo_ready),
    .cmd_data           (command_fifo_data),
    .engine_cmd_valid   (engine_cmd_valid),
    .engine_cmd         (engine_cmd),
    .engine_event_valid (engine_event_valid),
    .engine_event       (engine_event),
    .rate_ack           (rate_ack),
    .sts_data           (sts_data),
    .sts_valid          (sts_valid),
    .sts_ready          (sts_ready)
  );

  // ENGINE
  hawfinch_engine u_engine (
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
    .update_valid         (loader_valid),
    .update_ready         (loader_ready),
    .update_data          (loader_data),
    .frame_request        (frame_request),
    .frame_done           (frame_done_adp)
  );

endmodule
