// Lane-side reader of the update FIFO: fitted tables and coupling sets.
module hawfinch_update_receiver
  import hawfinch_pkg::*;
(
  input  logic         clk,
  input  logic         clear,
  input  logic         rate_lane,

  input  logic         fifo_valid,
  input  logic [33:0]  fifo_data,
  output logic         fifo_ready,

  output logic         update_valid,
  output logic [1:0]   update_lane,
  output logic [7:0]   update_address,
  output logic [31:0]  update_data,
  input  logic         update_ready,

  output logic         fit_write_valid,
  output logic [6:0]   fit_write_set,
  output logic [127:0] fit_write_low,
  output logic [127:0] fit_write_high,
  input  logic         fit_write_ready,

  output logic         apply_tables,
  output logic         report_valid,
  output logic [31:0]  report,

  input  logic         frame_request,   // the loader's level, synchronized
  output logic         frame_done       // level back to the loader
);

  localparam logic [15:0] FRAME_WORDS = 16'(4 * MEM_TAPS * 16 + 8);

  typedef enum logic [1:0] {
    HEADER,
    TABLES,
    COEFFICIENTS,
    COMMIT
  } state_t;

  state_t      state;
  logic [6:0]  frame_set;
  logic        frame_rate;
  logic        frame_writes;    // rate matched at the header, so table words go to the lanes
  logic [3:0]  entry;
  logic [1:0]  tap;
  logic [1:0]  lane;
  logic [31:0] coefficients [8];

  // FIFO HEAD
  logic        head_first;
  logic        head_last;
  logic [31:0] head_word;
  logic        pop;
  logic        table_word;
  logic        last_entry;
  logic        last_coefficient;
  logic        frame_good;
  logic        rate_kept;

  assign head_first = fifo_data[33];
  assign head_last = fifo_data[32];
  assign head_word = fifo_data[31:0];

  assign table_word = (state == TABLES) && !head_first && !head_last;
  assign last_entry = (entry == 4'd15) && (tap == 2'(MEM_TAPS - 1)) && (lane == 2'd3);
  assign last_coefficient = (entry == 4'd7);
  assign rate_kept = (frame_rate == rate_lane);
  assign frame_good = frame_writes && rate_kept;

  assign update_valid = fifo_valid && table_word && frame_writes && !clear;
  assign update_lane = lane;
  assign update_address = {2'b00, tap, entry};
  assign update_data = head_word;

  always_comb begin
    fifo_ready = 1'b0;
    if (!clear) begin
      case (state)
        TABLES: fifo_ready = !table_word || !frame_writes || update_ready;
        COMMIT: fifo_ready = 1'b0;
        default: fifo_ready = 1'b1;
      endcase
    end
  end

  assign pop = fifo_valid && fifo_ready;

  // FRAME STATE
  // A first mark always starts a new frame, and a misplaced last mark drops the frame.
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= HEADER;
    end else if (pop && head_first) begin
      state <= (head_word[31:16] == FRAME_WORDS) ? TABLES : HEADER;
    end else begin
      case (state)
        TABLES: begin
          if (pop && head_last) begin
            state <= HEADER;
          end else if (pop && last_entry) begin
            state <= COEFFICIENTS;
          end
        end
        COEFFICIENTS: begin
          if (pop && (head_last != last_coefficient)) begin
            state <= HEADER;
          end else if (pop && last_coefficient) begin
            state <= frame_good ? COMMIT : HEADER;
          end
        end
        COMMIT: begin
          if (!rate_kept || fit_write_ready) begin
            state <= HEADER;
          end
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_first) begin
      frame_set <= head_word[6:0];
      frame_rate <= head_word[8];
      frame_writes <= (head_word[8] == rate_lane);
    end
  end

  // WORD POSITION
  always_ff @(posedge clk) begin
    if (pop && head_first) begin
      entry <= 4'd0;
      tap <= 2'd0;
      lane <= 2'd0;
    end else if (pop && (state == TABLES || state == COEFFICIENTS)) begin
      entry <= entry + 4'd1;
      if (state == TABLES && last_entry) begin
        entry <= 4'd0;
      end else if (state == TABLES && entry == 4'd15) begin
        if (tap == 2'(MEM_TAPS - 1)) begin
          tap <= 2'd0;
          lane <= lane + 2'd1;
        end else begin
          tap <= tap + 2'd1;
        end
      end
    end
  end

  // COEFFICIENTS
  always_ff @(posedge clk) begin
    if (pop && !head_first && state == COEFFICIENTS) begin
      coefficients[entry[2:0]] <= head_word;
    end
  end

  // The rate can change while the pair waits for coupling control, so the
  // tag is checked again here and a frame of the old rate is discarded.
  assign fit_write_valid = (state == COMMIT) && rate_kept && !clear;
  assign fit_write_set = frame_set;
  assign fit_write_low = {coefficients[3], coefficients[2], coefficients[1], coefficients[0]};
  assign fit_write_high = {coefficients[7], coefficients[6], coefficients[5], coefficients[4]};

  // APPLY AND REPORT
  logic frame_rejected;

  assign frame_rejected = (pop && !head_first && (state == COEFFICIENTS) && last_coefficient && head_last && !frame_good)
                       || ((state == COMMIT) && !rate_kept);

  always_ff @(posedge clk) begin
    if (clear) begin
      apply_tables <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      apply_tables <= fit_write_valid && fit_write_ready;
      report_valid <= (fit_write_valid && fit_write_ready) || frame_rejected;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_rejected) begin
      report <= {4'h7, 19'h00000, frame_set, rate_lane, frame_rate};
    end else if (fit_write_valid) begin
      report <= {4'h8, 19'h00000, frame_set, 1'b0, frame_rate};
    end
  end

  // ANSWER TO THE LOADER
  // Raised when a frame is applied or discarded, and held until the loader
  // lowers its request. A clear drops it, and the loader, cleared with this
  // side, then sends the frame again.
  always_ff @(posedge clk) begin
    if (clear) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= frame_request && (frame_done || (fit_write_valid && fit_write_ready) || frame_rejected);
    end
  end

endmodule
