// Status stream out of the west edge, with its queue and skid buffer.
module hawfinch_status (
  input  logic        adp_clk,
  input  logic        adp_srst_n,
  input  logic        power_up,    // both resets, from the clock mux's reset

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [35:0] cmd_data,

  output logic        engine_cmd_valid,
  output logic [31:0] engine_cmd,
  input  logic        engine_event_valid,
  input  logic [31:0] engine_event,
  input  logic        rate_ack,

  output logic [31:0] sts_data,
  output logic        sts_valid,
  input  logic        sts_ready
);

  localparam int QUEUE_DEPTH = 4;
  localparam int SOURCES     = 4;

  localparam logic [3:0] KIND_ENGINE = 4'd0;
  localparam logic [3:0] KIND_STATUS = 4'd1;

  // COMMAND FIFO READER
  logic cmd_is_status;

  assign cmd_ready     = adp_srst_n;
  assign cmd_is_status = cmd_valid && cmd_data[35:32] == KIND_STATUS;

  always_ff @(posedge adp_clk) begin
    if (!adp_srst_n) begin
      engine_cmd_valid <= 1'b0;
    end else begin
      engine_cmd_valid <= cmd_valid && cmd_data[35:32] == KIND_ENGINE;
    end
  end

  // The word is taken only while the FIFO offers it. With the FIFO empty, the
  // read slot is the one that the lane side may be writing.
  always_ff @(posedge adp_clk) begin
    if (cmd_valid) begin
      engine_cmd <= cmd_data[31:0];
    end
  end

  // RATE CHANGE WORD
  logic rate_seen;
  logic rate_changed;

  assign rate_changed = adp_srst_n && rate_ack != rate_seen;

  // The rate last reported is kept through adp_rst_n alone, because the mux
  // and rate_ack run on through it, so a change during that reset is offered
  // once the reset ends. The power-up reset takes rate_ack's reset value.
  always_ff @(posedge adp_clk) begin
    if (adp_srst_n || power_up) begin
      rate_seen <= rate_ack;
    end
  end

  // QUEUE
  logic [QUEUE_DEPTH-1:0][31:0] queue;
  logic [2:0]                   queue_count;
  logic [15:0]                  drop_count;
  logic                         skid_valid;
  logic                         queue_pop;

  logic [SOURCES-1:0]           offer_valid;
  logic [SOURCES-1:0][31:0]     offer_word;
  logic [QUEUE_DEPTH-1:0][31:0] queue_next;
  logic [2:0]                   count_next;
  logic [15:0]                  drop_next;

  assign queue_pop = queue_count != 3'd0 && !skid_valid;

  // Offers in priority order, the drop report first.
  assign offer_valid[0] = drop_count != 16'd0;
  assign offer_word[0]  = {4'hA, 4'd2, 8'd0, drop_count};
  assign offer_valid[1] = engine_event_valid;
  assign offer_word[1]  = engine_event;
  assign offer_valid[2] = cmd_is_status;
  assign offer_word[2]  = cmd_data[31:0];
  assign offer_valid[3] = rate_changed;
  assign offer_word[3]  = {4'h9, 27'd0, rate_ack};

  always_comb begin
    queue_next = queue;
    count_next = queue_count;
    drop_next  = drop_count;
    if (queue_pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_next[i] = queue[i+1];
      end
      count_next = queue_count - 3'd1;
    end
    for (int source = 0; source < SOURCES; source++) begin
      if (offer_valid[source]) begin
        if (count_next < 3'(QUEUE_DEPTH)) begin
          queue_next[count_next[1:0]] = offer_word[source];
          count_next = count_next + 3'd1;
          if (source == 0) begin
            drop_next = '0;
          end
        end else if (source != 0 && drop_next != 16'hFFFF) begin
          drop_next = drop_next + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge adp_clk) begin
    if (!adp_srst_n) begin
      queue_count <= '0;
      drop_count  <= '0;
    end else begin
      queue_count <= count_next;
      drop_count  <= drop_next;
    end
  end

  always_ff @(posedge adp_clk) begin
    queue <= queue_next;
  end

  // SKID BUFFER AND PORT REGISTERS
  logic [31:0] skid_data;

  always_ff @(posedge adp_clk) begin
    if (!adp_srst_n) begin
      sts_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (sts_ready || !sts_valid) begin
      sts_valid  <= skid_valid || queue_pop;
      skid_valid <= 1'b0;
    end else if (queue_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge adp_clk) begin
    if (sts_ready || !sts_valid) begin
      sts_data <= skid_valid ? skid_data : queue[0];
    end
  end

  always_ff @(posedge adp_clk) begin
    if (!skid_valid && !(sts_ready || !sts_valid)) begin
      skid_data <= queue[0];
    end
  end

endmodule
