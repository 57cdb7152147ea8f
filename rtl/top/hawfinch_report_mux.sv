// Merge of the lane-side commands and reports into the command FIFO.
module hawfinch_report_mux (
  input  logic        clk,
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

  logic        command_held;
  logic [31:0] command_word;
  logic        decoder_held;
  logic [31:0] decoder_word;
  logic        receiver_held;
  logic [31:0] receiver_word;
  logic [15:0] drop_count;

  // SELECTION
  logic send_drops;
  logic send_command;
  logic send_decoder;
  logic send_receiver;

  assign send_drops = fifo_ready && (drop_count != 16'd0);
  assign send_command = fifo_ready && !send_drops && command_held;
  assign send_decoder = fifo_ready && !send_drops && !command_held && decoder_held;
  assign send_receiver = fifo_ready && !send_drops && !command_held && !decoder_held && receiver_held;

  assign fifo_valid = (drop_count != 16'd0) || command_held || decoder_held || receiver_held;

  always_comb begin
    if (drop_count != 16'd0) begin
      fifo_data = {KIND_STATUS, 4'hA, 4'd1, 8'h00, drop_count};
    end else if (command_held) begin
      fifo_data = {KIND_COMMAND, command_word};
    end else if (decoder_held) begin
      fifo_data = {KIND_STATUS, decoder_word};
    end else begin
      fifo_data = {KIND_STATUS, receiver_word};
    end
  end

  // HOLDING REGISTERS
  logic take_command;
  logic take_decoder;
  logic take_receiver;

  assign take_command = command_valid && (!command_held || send_command);
  assign take_decoder = decoder_report_valid && (!decoder_held || send_decoder);
  assign take_receiver = receiver_report_valid && (!receiver_held || send_receiver);

  always_ff @(posedge clk) begin
    if (clear) begin
      command_held <= 1'b0;
      decoder_held <= 1'b0;
      receiver_held <= 1'b0;
    end else begin
      command_held <= take_command || (command_held && !send_command);
      decoder_held <= take_decoder || (decoder_held && !send_decoder);
      receiver_held <= take_receiver || (receiver_held && !send_receiver);
    end
  end

  always_ff @(posedge clk) begin
    if (take_command) begin
      command_word <= command;
    end
    if (take_decoder) begin
      decoder_word <= decoder_report;
    end
    if (take_receiver) begin
      receiver_word <= receiver_report;
    end
  end

  // DROP COUNT
  logic [1:0]  dropped;
  logic [16:0] drop_total;

  assign dropped = 2'(command_valid && !take_command)
                 + 2'(decoder_report_valid && !take_decoder)
                 + 2'(receiver_report_valid && !take_receiver);
  assign drop_total = (send_drops ? 17'd0 : {1'b0, drop_count}) + {15'd0, dropped};

  always_ff @(posedge clk) begin
    if (clear) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_total[16] ? 16'hFFFF : drop_total[15:0];
    end
  end

endmodule
