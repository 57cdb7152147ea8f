// Merge of the lane-side commands and reports into the command FIFO.
module hawfinch_report_mux (
  input  logic        clk,
  input  logic        reset,         // sample-domain reset
  input  logic        clear,

  input  logic        command_valid,
  input  logic [31:0] command,
  input  logic        decoder_report_valid,
  input  logic [31:0] decoder_report,
  input  logic        receiver_report_valid,
  input  logic [31:0] receiver_report,

  output logic        fifo_valid,
  output logic [35:0] fifo_data,
  input  logic        fifo_ready
);

  localparam logic [3:0] KIND_COMMAND = 4'd0;
  localparam logic [3:0] KIND_STATUS  = 4'd1;

  // An ADAPT or SET_PARAM gives two entries in one cycle, so the entries wait in a
  // short queue that takes up to three a cycle. A clear without the reset comes
  // from the adaptation side alone, and the entries that it discards are counted
  // as dropped. The reset discards the queue and the count without a report.
  logic [35:0] queue [4];
  logic [1:0]  head;
  logic [2:0]  count;
  logic [15:0] drop_count;

  // OUTPUT
  logic send_drops;
  logic pop;

  // Nothing is offered while the FIFO's write side is cleared, so the drop
  // count goes out once the clear has ended.
  assign send_drops = fifo_ready && !clear && (drop_count != 16'd0);
  assign pop = fifo_ready && !clear && (drop_count == 16'd0) && (count != 3'd0);
  assign fifo_valid = !clear && ((drop_count != 16'd0) || (count != 3'd0));
  assign fifo_data = (drop_count != 16'd0) ? {KIND_STATUS, 4'hA, 4'd1, 8'h00, drop_count} : queue[head];

  // INPUT
  logic [2:0]       arriving;
  logic [2:0][35:0] arriving_entry;
  logic [2:0]       accepted;
  logic [2:0]       free;
  logic [2:0]       taken;
  logic [2:0][1:0]  slot;
  logic [1:0]       dropped;

  assign arriving = {receiver_report_valid, decoder_report_valid, command_valid};
  assign arriving_entry[0] = {KIND_COMMAND, command};
  assign arriving_entry[1] = {KIND_STATUS, decoder_report};
  assign arriving_entry[2] = {KIND_STATUS, receiver_report};
  assign free = clear ? 3'd0 : 3'd4 - count + {2'b00, pop};

  always_comb begin
    taken = 3'd0;
    dropped = 2'd0;
    for (int source = 0; source < 3; source++) begin
      slot[source] = head + count[1:0] + taken[1:0];
      accepted[source] = arriving[source] && (taken < free);
      if (accepted[source]) begin
        taken = taken + 3'd1;
      end else if (arriving[source]) begin
        dropped = dropped + 2'd1;
      end
    end
  end

  // QUEUE
  always_ff @(posedge clk) begin
    for (int source = 0; source < 3; source++) begin
      if (accepted[source]) begin
        queue[slot[source]] <= arriving_entry[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      head <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      count <= count + taken - {2'b00, pop};
    end
  end

  // DROP COUNT
  // The count saturates at all ones.
  logic [2:0]  discarded;
  logic [16:0] drop_total;

  assign discarded = (clear ? count : 3'd0) + {1'b0, dropped};
  assign drop_total = (send_drops ? 17'd0 : {1'b0, drop_count}) + {14'd0, discarded};

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_total[15:0] | {16{drop_total[16]}};
    end
  end

endmodule
