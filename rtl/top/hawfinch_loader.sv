// Sends the fitted table image as one frame through the update FIFO.
module hawfinch_loader
  import hawfinch_pkg::*;
(
  input  logic        clk,
  input  logic        srst_n,
  input  logic        clear,          // restarts a frame in progress from its header
  input  logic        start,
  input  logic [6:0]  start_set,
  input  logic        start_rate,
  output logic        busy,

  output logic        table_read,
  output logic [7:0]  table_address,
  input  logic [31:0] table_read_data,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [33:0] fifo_data,      // first, last, word

  output logic        frame_request,  // level to the lane clock, high while the frame is open
  input  logic        frame_done      // the receiver's answer, synchronized
);

  localparam int TABLE_WORDS = 4 * MEM_TAPS * 16;
  localparam int FRAME_WORDS = TABLE_WORDS + 8;
  localparam logic [1:0] COEFFICIENT_TAP = 2'd3;

  logic       pending;
  logic       sent;               // every word is in the FIFO, the answer is awaited
  logic [6:0] frame_set;
  logic       frame_rate;
  logic [8:0] index;              // 0 is the header
  logic       fetching;
  logic       word_valid;
  logic [31:0] word;
  logic        word_first;
  logic        word_last;
  logic        sending;

  // ADDRESS OF A WORD
  logic [8:0] table_index;
  logic [1:0] table_lane;
  logic [1:0] table_tap;
  logic [3:0] table_entry;
  logic [2:0] coefficient_index;

  always_comb begin
    table_index       = index - 9'd1;
    coefficient_index = 3'(index - 9'd1 - 9'(TABLE_WORDS));
    table_lane        = 2'(table_index / 9'(MEM_TAPS * 16));
    table_tap         = 2'((table_index % 9'(MEM_TAPS * 16)) / 9'd16);
    table_entry       = table_index[3:0];
    if (index > 9'(TABLE_WORDS)) begin
      table_address = {coefficient_index[2:1], COEFFICIENT_TAP, 3'd0, coefficient_index[0]};
    end else begin
      table_address = {table_lane, table_tap, table_entry};
    end
  end

  assign sending    = pending && frame_request && !sent;
  assign table_read = sending && !clear && !word_valid && !fetching && index != 9'd0;
  assign busy       = pending;

  // FRAME
  // The frame stays pending until the receiver answers that it has applied or
  // discarded it, and a clear before the answer sends it again from the header.
  // The request is raised only once the answer to the last one has fallen, so
  // an answer is never taken for the wrong frame.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pending       <= 1'b0;
      frame_request <= 1'b0;
      sent          <= 1'b0;
      index         <= 9'd0;
      fetching      <= 1'b0;
      word_valid    <= 1'b0;
    end else if (start && !pending) begin
      pending       <= 1'b1;
      frame_request <= !frame_done;
      frame_set     <= start_set;
      frame_rate    <= start_rate;
      index         <= 9'd0;
    end else if (clear) begin
      frame_request <= 1'b0;
      sent          <= 1'b0;
      index         <= 9'd0;
      fetching      <= 1'b0;
      word_valid    <= 1'b0;
    end else if (pending && !frame_request) begin
      frame_request <= !frame_done;
    end else if (pending && sent) begin
      if (frame_done) begin
        pending       <= 1'b0;
        frame_request <= 1'b0;
        sent          <= 1'b0;
      end
    end else if (pending) begin
      if (!word_valid && !fetching) begin
        if (index == 9'd0) begin
          word       <= {16'(FRAME_WORDS), 7'd0, frame_rate, 1'b0, frame_set};
          word_first <= 1'b1;
          word_last  <= 1'b0;
          word_valid <= 1'b1;
        end else begin
          fetching <= 1'b1;
        end
      end
      if (fetching) begin
        word       <= table_read_data;
        word_first <= 1'b0;
        word_last  <= index == 9'(FRAME_WORDS);
        word_valid <= 1'b1;
        fetching   <= 1'b0;
      end
      if (word_valid && fifo_ready) begin
        word_valid <= 1'b0;
        if (word_last) begin
          sent  <= 1'b1;
          index <= 9'd0;
        end else begin
          index <= index + 9'd1;
        end
      end
    end
  end

  assign fifo_valid = word_valid && !clear;
  assign fifo_data  = {word_first, word_last, word};

endmodule
