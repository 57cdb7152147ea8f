// Recursive least-squares engine that fits each path's tables and coupling from a capture.
module hawfinch_engine
  import hawfinch_pkg::*;
(
  input  logic             adp_clk,
  input  logic             adp_srst_n,
  input  logic             adp_clear,

  input  logic             engine_cmd_valid,
  input  logic [31:0]      engine_cmd,

  input  logic             capture_owned,
  input  logic [13:0]      capture_status,   // aborted, reason[1:0], path[1:0], delay[7:0], rate
  output logic             capture_release,
  output logic             capture_read_enable,
  output logic [6:0]       capture_read_address,
  input  logic [4:0][63:0] capture_read_data,

  output logic             engine_event_valid,
  output logic [31:0]      engine_event,

  output logic             update_valid,
  input  logic             update_ready,
  output logic [33:0]      update_data,
  output logic             frame_request,
  input  logic             frame_done
);

  // SIZES AND SCHEDULE
  localparam int SIZE        = FIT_SIZE;
  localparam int TRIANGLE    = SIZE * (SIZE + 1) / 2;
  localparam int WORDS       = TRIANGLE + SIZE;
  localparam int BLOCK_LAST  = (SIZE + 2 > 8) ? SIZE + 2 : 8;   // last position of the error block
  localparam int GAIN_START  = (SIZE + 17 > 2 * SIZE + 5) ? SIZE + 17 : 2 * SIZE + 5;
  localparam int PASS_START  = GAIN_START + SIZE;
  localparam int STEP_CYCLES = PASS_START + 3 * TRIANGLE + 9;
  localparam int PASS_FRAMES = TRIANGLE + 2;
  localparam int BLOCK_START = SIZE + 2;
  localparam int BLOCK_END   = BLOCK_START + BLOCK_LAST;
  localparam int ERROR_DONE  = BLOCK_END + 4;
  localparam int LEFT        = 3 * MEM_TAPS;
  localparam int RIGHT       = 3 * MEM_TAPS + 1;
  localparam int TABLE_OPS   = 3 * 16 * MEM_TAPS;

  localparam logic [3:0] DEFAULT_FORGETTING = 4'd6;
  localparam logic [3:0] FORGETTING_MAX     = 4'd6;
  localparam logic [3:0] DEFAULT_EXPONENT   = 4'd8;
  localparam logic [3:0] EXPONENT_MAX       = 4'd8;

  localparam logic [3:0] OPCODE_ADAPT     = 4'h4;
  localparam logic [3:0] OPCODE_SET_PARAM = 4'h5;
  localparam logic [3:0] EVENT_ABORTED    = 4'h3;
  localparam logic [3:0] EVENT_COMPLETE   = 4'h4;
  localparam logic [3:0] EVENT_DONE       = 4'h5;
  localparam logic [3:0] EVENT_SKIPPED    = 4'h6;

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    SKIP,
    RESTART,
    LOAD,
    PRIME,
    STEP,
    FINISH,
    TABLE_WAIT,
    TABLE,
    DONE
  } state_t;

  typedef enum logic [3:0] {
    OP_ALPHA,
    OP_SQUARE,
    OP_CUBE,
    OP_QUINT,
    OP_WEIGHT,
    OP_ERROR,
    OP_GAIN,
    OP_UPDATE,
    OP_ROW,
    OP_COLUMN,
    OP_TABLE
  } op_t;

  // HELPERS
  // Rounding shifts use rnd(v, s) = ((2v >> s) + 1) >> 1, which needs one shifter and a short
  // increment instead of a full-width add ahead of the shifter. Saturation is decided on 2v >> s.
  function automatic logic signed [17:0] operand_of(input logic signed [41:0] value, input logic [4:0] shift);
    logic signed [42:0] halved;
    logic signed [18:0] rounded;
    halved = (43'(value) <<< 1) >>> shift;
    if (halved >= 43'sd262143) begin
      return 18'sd131071;
    end else if (halved < -43'sd262143) begin
      return -18'sd131071;
    end
    rounded = halved[18:0] + 19'd1;
    return 18'(rounded >>> 1);
  endfunction

  // The amount is 34 - s, with s the left shift clamped to -38 .. 34, so one right shifter of
  // 2^35 v serves both directions.
  function automatic logic signed [33:0] scale_of(input logic signed [36:0] value, input logic [6:0] amount);
    logic signed [71:0] halved;
    logic signed [35:0] rounded;
    halved = (72'(value) <<< 35) >>> amount;
    if (halved >= 72'sd17179869183) begin
      return 34'sh1FFFFFFFF;
    end else if (halved < -72'sd17179869185) begin
      return -34'sh200000000;
    end
    rounded = halved[35:0] + 36'd1;
    return 34'(rounded >>> 1);
  endfunction

  function automatic logic [6:0] scale_amount(input logic signed [7:0] shift);
    if (shift > 8'sd34) begin
      return 7'd0;
    end else if (shift < -8'sd38) begin
      return 7'd72;
    end
    return 7'(8'sd34 - shift);
  endfunction

  // Leading one of D at bit b >= 17, found by halving steps, and the 18 bits from it.
  function automatic logic [23:0] normalize(input logic [47:0] value);
    logic [47:0] shifted;
    logic [5:0]  zeros;
    shifted = value;
    zeros   = 6'd0;
    if (shifted[47:32] == 16'd0) begin
      shifted = shifted << 16;
      zeros   = zeros + 6'd16;
    end
    if (shifted[47:40] == 8'd0) begin
      shifted = shifted << 8;
      zeros   = zeros + 6'd8;
    end
    if (shifted[47:44] == 4'd0) begin
      shifted = shifted << 4;
      zeros   = zeros + 6'd4;
    end
    if (shifted[47:46] == 2'd0) begin
      shifted = shifted << 2;
      zeros   = zeros + 6'd2;
    end
    if (!shifted[47]) begin
      shifted = shifted << 1;
      zeros   = zeros + 6'd1;
    end
    return {6'd47 - zeros, shifted[47:30]};
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [34:0] value);
    if (value > 35'sd2147483647) begin
      return 32'sh7FFFFFFF;
    end else if (value < -35'sd2147483648) begin
      return -32'sh80000000;
    end
    return 32'(value);
  endfunction

  function automatic logic [5:0] top_bit(input logic [47:0] value);
    logic [5:0] position;
    position = 6'd0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (value[bit_index]) begin
        position = 6'(bit_index);
      end
    end
    return position;
  endfunction

  function automatic logic [31:0] magnitude32(input logic signed [31:0] value);
    return value[31] ? ~value : value;
  endfunction

  function automatic logic [39:0] magnitude40(input logic signed [39:0] value);
    return value[39] ? ~value : value;
  endfunction

  function automatic logic signed [11:0] table_part(input logic signed [31:0] value);
    logic signed [31:0] rounded;
    rounded = (value + 32'sd2048) >>> 12;
    if (rounded > 32'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -32'sd2048) begin
      return -12'sd2048;
    end
    return 12'(rounded);
  endfunction

  function automatic logic signed [15:0] coefficient_part(input logic signed [31:0] value);
    logic signed [32:0] rounded;
    rounded = (33'(value) + 33'sd256) >>> 9;
    if (rounded > 33'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -33'sd32768) begin
      return -16'sd32768;
    end
    return 16'(rounded);
  endfunction

  function automatic logic [3:0] initial_shift(input logic [3:0] exponent);
    return (exponent == 4'd15) ? 4'd15 : exponent + 4'd1;
  endfunction

  function automatic logic signed [31:0] initial_diagonal(input logic [3:0] exponent);
    return (exponent == 4'd15) ? 32'sh7FFFFFFF : 32'sd1 <<< (5'(exponent) + 5'd16);
  endfunction

  // COMMANDS
  logic       adapt_waiting;
  logic [1:0] adapt_path;
  logic [6:0] adapt_set;
  logic       adapt_restart;
  logic [3:0] forgetting;
  logic [3:0] exponent;
  logic       adapt_consume;

  always_ff @(posedge adp_clk) begin
    if (!adp_srst_n) begin
      adapt_waiting <= 1'b0;
      forgetting    <= DEFAULT_FORGETTING;
      exponent      <= DEFAULT_EXPONENT;
    end else if (engine_cmd_valid && engine_cmd[31:28] == OPCODE_ADAPT) begin
      adapt_waiting <= 1'b1;
      adapt_path    <= engine_cmd[1:0];
      adapt_set     <= engine_cmd[8:2];
      adapt_restart <= engine_cmd[9];
    end else begin
      if (engine_cmd_valid && engine_cmd[31:28] == OPCODE_SET_PARAM) begin
        // A longer memory lets P fall to where rounding makes it indefinite.
        forgetting <= (engine_cmd[3:0] > FORGETTING_MAX) ? FORGETTING_MAX : engine_cmd[3:0];
        // A larger initial P leaves too few operand bits for the small elements.
        exponent   <= (engine_cmd[11:8] > EXPONENT_MAX) ? EXPONENT_MAX : engine_cmd[11:8];
      end
      if (adapt_consume) begin
        adapt_waiting <= 1'b0;
      end
    end
  end

  // CAPTURE HAND-OVER FIELDS
  logic       status_aborted;
  logic [1:0] status_reason;
  logic [1:0] status_path;
  logic [7:0] status_delay;
  logic       status_rate;

  assign status_aborted = capture_status[13];
  assign status_reason  = capture_status[12:11];
  assign status_path    = capture_status[10:9];
  assign status_delay   = capture_status[8:1];
  assign status_rate    = capture_status[0];

  // CONTROL STATE
  state_t     state;
  logic [8:0] cycle;           // cycle within a step, or the counter of another state
  logic [4:0] sub_cycle;       // cycle within the priming of one sample
  logic [1:0] prime_count;
  logic       priming;         // the pass that forms the first g leaves P unchanged
  logic [7:0] sample;
  logic       release_level;
  logic       lost;
  logic [1:0] fit_path;
  logic [6:0] fit_set;
  logic       fit_rate;
  logic [3:0] fit_forgetting;
  logic [3:0] fit_exponent;
  logic [8:0] step_count;
  logic [8:0] last_step_cycles;
  logic       loader_busy;
  logic       loader_start;

  logic       handover;
  logic       adapt_match;
  logic       step_end;
  logic       pass_frame_start;
  logic       pass_prepare;

  assign handover    = capture_owned && !release_level;
  assign adapt_match = adapt_waiting && adapt_path == status_path;
  assign step_end    = state == STEP && cycle == 9'(STEP_CYCLES - 1);

  // The priming pass starts straight from the last priming sample.
  assign pass_prepare = (state == STEP && cycle == 9'(PASS_START - 1))
                        || (state == PRIME && sub_cycle == 5'd14 && prime_count == 2'(MEM_TAPS - 1));

  always_ff @(posedge adp_clk) begin
    if (!adp_srst_n) begin
      state         <= INIT;
      cycle         <= 9'd0;
      release_level <= 1'b0;
      lost          <= 1'b0;
      priming       <= 1'b0;
    end else begin
      if (!capture_owned) begin
        release_level <= 1'b0;
      end
      if (state inside {LOAD, RESTART, PRIME, STEP} && !capture_owned) begin
        lost <= 1'b1;
      end
      case (state)
        INIT: begin
          cycle <= cycle + 9'd1;
          if (cycle == 9'd255) begin
            state <= IDLE;
            cycle <= 9'd0;
          end
        end
        IDLE: begin
          if (handover) begin
            if (status_aborted) begin
              release_level <= 1'b1;
              if (adapt_match) begin
                state <= SKIP;
              end
            end else if (adapt_match) begin
              fit_path       <= status_path;
              fit_set        <= adapt_set;
              fit_rate       <= status_rate;
              fit_forgetting <= forgetting;
              fit_exponent   <= exponent;
              lost           <= 1'b0;
              cycle          <= 9'd0;
              state          <= adapt_restart ? RESTART : LOAD;
            end else begin
              release_level <= 1'b1;
            end
          end
        end
        SKIP: begin
          state <= IDLE;
        end
        RESTART: begin
          cycle <= cycle + 9'd1;
          if (cycle == 9'(WORDS - 1)) begin
            cycle <= 9'd0;
            state <= LOAD;
          end
        end
        LOAD: begin
          cycle <= cycle + 9'd1;
          if (cycle == 9'(SIZE)) begin
            cycle       <= 9'd0;
            sub_cycle   <= 5'd0;
            prime_count <= 2'd0;
            state       <= PRIME;
          end
        end
        PRIME: begin
          sub_cycle <= sub_cycle + 5'd1;
          if (sub_cycle == 5'd14) begin
            sub_cycle   <= 5'd0;
            prime_count <= prime_count + 2'd1;
            if (prime_count == 2'(MEM_TAPS - 1)) begin
              state   <= STEP;
              priming <= 1'b1;
              sample  <= 8'(MEM_TAPS - 1);
              cycle   <= 9'(PASS_START);
            end
          end
        end
        STEP: begin
          cycle <= cycle + 9'd1;
          if (step_end) begin
            cycle <= 9'd0;
            if (lost) begin
              state   <= IDLE;
              priming <= 1'b0;
            end else if (priming) begin
              priming <= 1'b0;
            end else if (sample == 8'd255) begin
              state         <= FINISH;
              release_level <= capture_owned;
            end else begin
              sample <= sample + 8'd1;
            end
          end
        end
        FINISH: begin
          cycle <= cycle + 9'd1;
          if (cycle == 9'd3) begin
            cycle <= 9'd0;
            state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          if (!loader_busy) begin
            state <= TABLE;
          end
        end
        TABLE: begin
          cycle <= cycle + 9'd1;
          if (cycle == 9'(TABLE_OPS + 6)) begin
            cycle <= 9'd0;
            state <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign adapt_consume   = state == IDLE && handover && adapt_match;
  assign capture_release = release_level;
  assign loader_start    = state == DONE;

  // STEP LENGTH
  always_ff @(posedge adp_clk) begin
    if (state == STEP && cycle == 9'd0) begin
      step_count <= 9'd1;
    end else begin
      step_count <= step_count + 9'd1;
    end
    if (step_end && !priming) begin
      last_step_cycles <= step_count + 9'd1;
    end
  end

  // EVENTS
  // The skipped fit is the one that the aborted capture named.
  logic [1:0] skip_path;

  always_ff @(posedge adp_clk) begin
    if (state == IDLE) begin
      skip_path <= status_path;
    end
  end

  always_ff @(posedge adp_clk) begin
    if (!adp_srst_n) begin
      engine_event_valid <= 1'b0;
      engine_event       <= 32'd0;
    end else begin
      engine_event_valid <= 1'b0;
      if (state == IDLE && handover) begin
        engine_event_valid <= 1'b1;
        if (status_aborted) begin
          engine_event <= {EVENT_ABORTED, 2'd0, status_reason, 19'd0, status_rate, 2'd0, status_path};
        end else begin
          engine_event <= {EVENT_COMPLETE, 12'd0, status_delay, 3'd0, status_rate, 2'd0, status_path};
        end
      end else if (state == SKIP) begin
        engine_event_valid <= 1'b1;
        engine_event       <= {EVENT_SKIPPED, 4'd1, 22'd0, skip_path};
      end else if (step_end && lost) begin
        engine_event_valid <= 1'b1;
        engine_event       <= {EVENT_SKIPPED, 4'd2, 22'd0, fit_path};
      end else if (state == DONE) begin
        engine_event_valid <= 1'b1;
        engine_event       <= {EVENT_DONE, 7'd0, last_step_cycles, 3'd0, fit_set, fit_path};
      end
    end
  end

  // TRIANGLE ORDER
  logic [3:0] order_row;
  logic [3:0] order_column;
  logic [6:0] order_address;
  logic       order_reset;
  logic       order_advance;

  always_ff @(posedge adp_clk) begin
    if (!adp_srst_n || order_reset) begin
      order_row     <= 4'd0;
      order_column  <= 4'd0;
      order_address <= 7'd0;
    end else if (order_advance) begin
      order_address <= order_address + 7'd1;
      if (order_column == 4'(SIZE - 1)) begin
        order_row    <= order_row + 4'd1;
        order_column <= order_row + 4'd1;
      end else begin
        order_column <= order_column + 4'd1;
      end
    end
  end

  // PASS FRAMES
  logic [1:0] pass_slot;
  logic [6:0] pass_frame;
  logic       pass_active;
  logic [3:0] history_row [3];     // elements f, f - 1 and f - 2 during frame f
  logic [3:0] history_column [3];

  assign pass_active      = state == STEP && cycle >= 9'(PASS_START) && cycle < 9'(PASS_START + 3 * PASS_FRAMES);
  assign pass_frame_start = pass_active && pass_slot == 2'd0;

  always_ff @(posedge adp_clk) begin
    if (pass_prepare) begin
      pass_slot  <= 2'd0;
      pass_frame <= 7'd0;
    end else if (pass_active) begin
      pass_slot <= (pass_slot == 2'd2) ? 2'd0 : pass_slot + 2'd1;
      if (pass_slot == 2'd2) begin
        pass_frame <= pass_frame + 7'd1;
      end
    end
    if (pass_frame_start) begin
      history_row[0]    <= order_row;
      history_column[0] <= order_column;
      history_row[1]    <= history_row[0];
      history_column[1] <= history_column[0];
      history_row[2]    <= history_row[1];
      history_column[2] <= history_column[1];
    end
  end

  always_comb begin
    order_reset   = state == IDLE || pass_prepare;
    order_advance = ((state == INIT || state == RESTART) && order_address != 7'(TRIANGLE))
                    || (pass_frame_start && pass_frame < 7'(TRIANGLE));
  end

  // REGRESSOR AND SAMPLES
  logic signed [17:0] regressor_real [SIZE];
  logic signed [17:0] regressor_imag [SIZE];
  logic signed [15:0] desired_real;
  logic signed [15:0] desired_imag;
  logic signed [15:0] new_observation_real;
  logic signed [15:0] new_observation_imag;
  logic signed [17:0] new_square;
  logic signed [17:0] new_cubic_real;
  logic signed [17:0] new_cubic_imag;
  logic signed [17:0] new_quintic_real;
  logic signed [17:0] new_quintic_imag;
  logic [31:0]        new_left;
  logic [31:0]        new_right;
  logic [31:0]        new_desired;
  logic               read_pending;
  logic               read_half;
  logic               shift_regressor;
  logic [7:0]         read_sample;
  logic [1:0]         left_memory;
  logic [1:0]         right_memory;

  assign left_memory  = fit_path - 2'd1;
  assign right_memory = fit_path + 2'd1;

  always_comb begin
    capture_read_enable = 1'b0;
    read_sample         = sample + 8'd1;
    if (state == PRIME && sub_cycle == 5'd0) begin
      capture_read_enable = 1'b1;
      read_sample         = 8'(prime_count);
    end else if (state == STEP && cycle == 9'd0 && !priming && !lost) begin
      capture_read_enable = 1'b1;
    end
  end

  assign capture_read_address = read_sample[7:1];
  assign shift_regressor      = (state == PRIME && sub_cycle == 5'd14) || (state == STEP && cycle == 9'(GAIN_START) && !priming);

  always_ff @(posedge adp_clk) begin
    read_pending <= capture_read_enable;
    read_half    <= read_sample[0];
    if (read_pending) begin
      {new_observation_real, new_observation_imag} <= read_half ? capture_read_data[4][63:32] : capture_read_data[4][31:0];
      new_left    <= read_half ? capture_read_data[left_memory][63:32] : capture_read_data[left_memory][31:0];
      new_right   <= read_half ? capture_read_data[right_memory][63:32] : capture_read_data[right_memory][31:0];
      new_desired <= read_half ? capture_read_data[fit_path][63:32] : capture_read_data[fit_path][31:0];
    end
    if (shift_regressor) begin
      for (int tap = MEM_TAPS - 1; tap > 0; tap--) begin
        for (int order = 0; order < 3; order++) begin
          regressor_real[3 * tap + order] <= regressor_real[3 * (tap - 1) + order];
          regressor_imag[3 * tap + order] <= regressor_imag[3 * (tap - 1) + order];
        end
      end
      regressor_real[0]     <= 18'(new_observation_real);
      regressor_imag[0]     <= 18'(new_observation_imag);
      regressor_real[1]     <= new_cubic_real;
      regressor_imag[1]     <= new_cubic_imag;
      regressor_real[2]     <= new_quintic_real;
      regressor_imag[2]     <= new_quintic_imag;
      regressor_real[LEFT]  <= 18'($signed(new_left[31:16]));
      regressor_imag[LEFT]  <= 18'($signed(new_left[15:0]));
      regressor_real[RIGHT] <= 18'($signed(new_right[31:16]));
      regressor_imag[RIGHT] <= 18'($signed(new_right[15:0]));
      desired_real          <= new_desired[31:16];
      desired_imag          <= new_desired[15:0];
    end
  end

  // ISSUE
  logic       issue_valid;
  op_t        issue_op;
  logic [3:0] issue_row;
  logic [3:0] issue_column;
  logic [7:0] issue_address;
  logic       issue_first;
  logic       issue_last;
  logic [5:0] block_position;
  logic [5:0] block_index;
  logic [5:0] block_next_index;
  logic [8:0] table_step;
  logic [6:0] table_count;
  logic [1:0] table_order;
  logic [3:0] table_entry;
  logic [1:0] table_tap;
  logic [6:0] table_next_count;
  logic [1:0] table_next_order;

  // Error products fill the block positions that the observation terms leave free.
  function automatic logic [5:0] error_index(input logic [5:0] position);
    if (position == 6'd0 || position == 6'd4 || position == 6'd8) begin
      return 6'h3F;
    end
    return position - 6'd1 - ((position > 6'd4) ? 6'd1 : 6'd0) - ((position > 6'd8) ? 6'd1 : 6'd0);
  endfunction

  // A table product is started one cycle after its weight is read.
  always_comb begin
    block_position   = 6'(cycle - 9'(BLOCK_START));
    block_index      = error_index(block_position);
    block_next_index = error_index(block_position + 6'd1);
    table_step       = cycle - 9'd1;
    table_count      = 7'(table_step / 9'd3);
    table_order      = 2'(table_step % 9'd3);
    table_entry      = table_count[3:0];
    table_tap        = 2'(table_count[6:4]);
    table_next_count = 7'(cycle / 9'd3);
    table_next_order = 2'(cycle % 9'd3);
  end

  always_comb begin
    issue_valid   = 1'b0;
    issue_op      = OP_ALPHA;
    issue_row     = 4'd0;
    issue_column  = 4'd0;
    issue_address = 8'd0;
    issue_first   = 1'b0;
    issue_last    = 1'b0;
    case (state)
      PRIME: begin
        if (sub_cycle == 5'd2) begin
          issue_valid = 1'b1;
          issue_op    = OP_SQUARE;
        end else if (sub_cycle == 5'd6) begin
          issue_valid = 1'b1;
          issue_op    = OP_CUBE;
        end else if (sub_cycle == 5'd10) begin
          issue_valid = 1'b1;
          issue_op    = OP_QUINT;
        end
      end
      STEP: begin
        if (cycle >= 9'd2 && cycle < 9'(SIZE + 2) && !priming) begin
          issue_valid = 1'b1;
          issue_op    = OP_ALPHA;
          issue_row   = 4'(cycle - 9'd2);
        end else if (cycle >= 9'(BLOCK_START) && cycle <= 9'(BLOCK_END) && !priming) begin
          issue_valid = 1'b1;
          if (block_position == 6'd0) begin
            issue_op = OP_SQUARE;
          end else if (block_position == 6'd4) begin
            issue_op = OP_CUBE;
          end else if (block_position == 6'd8) begin
            issue_op = OP_QUINT;
          end else if (block_index < 6'(SIZE)) begin
            issue_op  = OP_ERROR;
            issue_row = 4'(block_index);
          end else begin
            issue_valid = 1'b0;
          end
        end else if (cycle >= 9'(GAIN_START) && cycle < 9'(PASS_START) && !priming) begin
          issue_valid = 1'b1;
          issue_op    = OP_GAIN;
          issue_row   = 4'(cycle - 9'(GAIN_START));
        end else if (pass_active) begin
          if (pass_slot == 2'd0 && pass_frame < 7'(TRIANGLE)) begin
            issue_valid   = 1'b1;
            issue_op      = OP_UPDATE;
            issue_row     = order_row;
            issue_column  = order_column;
            issue_address = {1'b0, order_address};
          end else if (pass_slot == 2'd1 && pass_frame >= 7'd2) begin
            issue_valid  = 1'b1;
            issue_op     = OP_ROW;
            issue_row    = history_row[2];
            issue_column = history_column[2];
          end else if (pass_slot == 2'd2 && pass_frame >= 7'd2 && history_row[2] != history_column[2]) begin
            issue_valid  = 1'b1;
            issue_op     = OP_COLUMN;
            issue_row    = history_row[2];
            issue_column = history_column[2];
          end else if (pass_slot == 2'd2 && pass_frame >= 7'd2 && !priming) begin
            // The idle slot of a diagonal element carries the weight update of its row, with the
            // gain and error of this step, ahead of the next step's error products.
            issue_valid   = 1'b1;
            issue_op      = OP_WEIGHT;
            issue_row     = history_row[2];
            issue_address = 8'(TRIANGLE) + 8'(history_row[2]);
          end
        end
      end
      TABLE: begin
        if (cycle >= 9'd1 && cycle <= 9'(TABLE_OPS)) begin
          issue_valid   = 1'b1;
          issue_op      = OP_TABLE;
          issue_row     = 4'(3 * table_tap + table_order);
          issue_address = {fit_path, table_tap, table_entry};
          issue_first   = table_order == 2'd0;
          issue_last    = table_order == 2'd2;
        end
      end
      default: begin
      end
    endcase
  end

  // DATAPATH REGISTERS
  logic signed [39:0] accumulator_real [SIZE];
  logic signed [39:0] accumulator_imag [SIZE];
  logic signed [17:0] gain_real [SIZE];      // go
  logic signed [17:0] gain_imag [SIZE];
  logic signed [17:0] kalman_real [SIZE];    // ko
  logic signed [17:0] kalman_imag [SIZE];
  logic signed [41:0] alpha;
  logic signed [54:0] alpha_halved;           // alpha 2^(x - 25), truncated
  logic [47:0]        denominator;
  logic [5:0]         denominator_bit;
  logic [17:0]        mantissa;
  logic [17:0]        reciprocal;
  logic signed [41:0] error_real;
  logic signed [41:0] error_imag;
  logic signed [17:0] error_operand_real;
  logic signed [17:0] error_operand_imag;
  logic [4:0]         gain_shift;             // sg
  logic [3:0]         covariance_shift;       // sp, for the operands of the next pass
  logic [3:0]         used_shift;             // sp that the g accumulators were formed with
  logic [31:0]        written_bits;
  logic [3:0]         written_shift;          // sp that the last pass formed
  logic [3:0]         path_shift [4];
  logic signed [7:0]  weight_scale;           // s_w
  logic signed [7:0]  update_scale;           // s_u
  logic signed [17:0] element_operand_real;   // Po of the last element written
  logic signed [17:0] element_operand_imag;
  logic signed [31:0] table_real;
  logic signed [31:0] table_imag;
  logic signed [17:0] weight_read_real;       // wo of the weight read in the previous cycle
  logic signed [17:0] weight_read_imag;

  logic [39:0] gain_bits;          // OR of the magnitudes of the final g parts
  logic [5:0]  gain_top;
  logic [5:0]  exponent_sum;       // x, from cycle 1 of a step
  logic [5:0]  alpha_amount;
  logic [20:0] lambda;             // lambda_20

  assign gain_top = top_bit({8'd0, gain_bits});

  // OPERANDS
  logic signed [17:0] a_real;
  logic signed [17:0] a_imag;
  logic signed [17:0] b_real;
  logic signed [17:0] b_imag;
  logic signed [17:0] table_constant;

  always_comb begin
    case (table_order)
      2'd0:    table_constant = 18'sd1024;
      2'd1:    table_constant = 18'((2 * table_entry + 1) * 32);
      default: table_constant = 18'((2 * table_entry + 1) * (2 * table_entry + 1));
    endcase
  end

  // Each vector has one read port: g on operand a, u and ko on operand b. A conjugate is applied
  // in the multiplier rather than on the operand.
  logic [3:0]         gain_read;
  logic [3:0]         regressor_read;
  logic signed [17:0] gain_read_real;
  logic signed [17:0] gain_read_imag;
  logic signed [17:0] regressor_read_real;
  logic signed [17:0] regressor_read_imag;
  logic signed [17:0] kalman_read_real;
  logic signed [17:0] kalman_read_imag;
  logic               a_conjugate;
  logic               b_conjugate;

  always_comb begin
    gain_read           = (issue_op == OP_UPDATE) ? issue_column : issue_row;
    regressor_read      = (issue_op == OP_ROW) ? issue_column : issue_row;
    gain_read_real      = gain_real[gain_read];
    gain_read_imag      = gain_imag[gain_read];
    regressor_read_real = regressor_real[regressor_read];
    regressor_read_imag = regressor_imag[regressor_read];
    kalman_read_real    = kalman_real[issue_row];
    kalman_read_imag    = kalman_imag[issue_row];
  end

  always_comb begin
    a_real      = 18'sd0;
    a_imag      = 18'sd0;
    b_real      = 18'sd0;
    b_imag      = 18'sd0;
    a_conjugate = issue_op == OP_UPDATE || issue_op == OP_COLUMN;
    b_conjugate = issue_op == OP_SQUARE || issue_op == OP_ROW || issue_op == OP_COLUMN;
    case (issue_op)
      OP_ALPHA, OP_GAIN, OP_UPDATE: begin
        a_real = gain_read_real;
        a_imag = gain_read_imag;
      end
      OP_SQUARE, OP_CUBE: begin
        a_real = 18'(new_observation_real);
        a_imag = 18'(new_observation_imag);
      end
      OP_QUINT: begin
        a_real = new_cubic_real;
        a_imag = new_cubic_imag;
      end
      OP_WEIGHT: begin
        a_real = error_operand_real;
        a_imag = error_operand_imag;
      end
      OP_ERROR, OP_TABLE: begin
        a_real = weight_read_real;
        a_imag = weight_read_imag;
      end
      OP_ROW, OP_COLUMN: begin
        a_real = element_operand_real;
        a_imag = element_operand_imag;
      end
      default: begin
      end
    endcase
    case (issue_op)
      OP_ALPHA, OP_ERROR, OP_ROW, OP_COLUMN: begin
        b_real = regressor_read_real;
        b_imag = regressor_read_imag;
      end
      OP_SQUARE: begin
        b_real = 18'(new_observation_real);
        b_imag = 18'(new_observation_imag);
      end
      OP_CUBE, OP_QUINT: begin
        b_real = new_square;
      end
      OP_WEIGHT, OP_UPDATE: begin
        b_real = kalman_read_real;
        b_imag = kalman_read_imag;
      end
      OP_GAIN: begin
        b_real = 18'(reciprocal);
      end
      OP_TABLE: begin
        b_real = table_constant;
      end
      default: begin
      end
    endcase
  end

  logic signed [36:0] product_real;
  logic signed [36:0] product_imag;

  hawfinch_engine_mac u_mac (
    .clk          (adp_clk),
    .a_real       (a_real),
    .a_imag       (a_imag),
    .b_real       (b_real),
    .b_imag       (b_imag),
    .a_conjugate  (a_conjugate),
    .b_conjugate  (b_conjugate),
    .product_real (product_real),
    .product_imag (product_imag)
  );

  // TAG PIPELINE
  // Stage k holds the tag of the product started k cycles earlier.
  logic       tag_valid [1:6];
  op_t        tag_op [1:6];
  logic [3:0] tag_row [1:6];
  logic [3:0] tag_column [1:6];
  logic [7:0] tag_address [1:6];
  logic       tag_first [1:6];
  logic       tag_last [1:6];

  always_ff @(posedge adp_clk) begin
    if (!adp_srst_n) begin
      for (int stage = 1; stage <= 6; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= issue_valid;
      for (int stage = 2; stage <= 6; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
      end
    end
    tag_op[1]      <= issue_op;
    tag_row[1]     <= issue_row;
    tag_column[1]  <= issue_column;
    tag_address[1] <= issue_address;
    tag_first[1]   <= issue_first;
    tag_last[1]    <= issue_last;
    for (int stage = 2; stage <= 6; stage++) begin
      tag_op[stage]      <= tag_op[stage - 1];
      tag_row[stage]     <= tag_row[stage - 1];
      tag_column[stage]  <= tag_column[stage - 1];
      tag_address[stage] <= tag_address[stage - 1];
      tag_first[stage]   <= tag_first[stage - 1];
      tag_last[stage]    <= tag_last[stage - 1];
    end
  end

  logic post_valid;
  op_t  post_op;

  assign post_valid = tag_valid[3];
  assign post_op    = tag_op[3];

  // COVARIANCE MEMORIES
  logic [3:0]  covariance_enable;
  logic        covariance_write;
  logic [6:0]  covariance_address;
  logic [63:0] covariance_write_data;
  logic [63:0] covariance_read_data [4];
  logic [63:0] covariance_word;

  assign covariance_word  = covariance_read_data[fit_path];
  assign weight_read_real = operand_of(42'($signed(covariance_word[63:32])), 5'd12);
  assign weight_read_imag = operand_of(42'($signed(covariance_word[31:0])), 5'd12);

  for (genvar path = 0; path < 4; path++) begin : gen_path
    hawfinch_covariance_memory u_covariance_memory (
      .clk        (adp_clk),
      .enable     (covariance_enable[path]),
      .write      (covariance_write),
      .address    (covariance_address),
      .write_data (covariance_write_data),
      .read_data  (covariance_read_data[path])
    );
  end

  // UPDATE STAGES
  logic signed [33:0] correction_real;
  logic signed [33:0] correction_imag;
  logic signed [34:0] difference_real;
  logic signed [34:0] difference_imag;
  logic signed [34:0] scaled_real;
  logic signed [34:0] scaled_imag;
  logic signed [31:0] element_real;
  logic signed [31:0] element_imag;
  logic signed [31:0] element_real_q;
  logic signed [31:0] element_imag_q;
  logic               forgetting_on;
  logic               forgetting_active;
  logic signed [31:0] weight_word_real;
  logic signed [31:0] weight_word_imag;
  logic [6:0]         correction_amount;
  logic               correction_clear;
  logic               correction_clear_imag;

  // The shift and the cleared parts of a correction are decided one stage ahead.
  always_ff @(posedge adp_clk) begin
    correction_amount     <= scale_amount((tag_op[2] == OP_UPDATE) ? update_scale : weight_scale);
    correction_clear      <= tag_op[2] == OP_UPDATE && priming;
    correction_clear_imag <= tag_op[2] == OP_UPDATE && (priming || tag_row[2] == tag_column[2]);
    forgetting_on         <= fit_forgetting != 4'd0 && !priming && covariance_shift <= fit_exponent + 4'd1;
    forgetting_active     <= forgetting_on && tag_op[4] == OP_UPDATE;
  end

  always_comb begin
    if (forgetting_active) begin
      scaled_real = difference_real + (difference_real >>> fit_forgetting);
      scaled_imag = difference_imag + (difference_imag >>> fit_forgetting);
    end else begin
      scaled_real = difference_real;
      scaled_imag = difference_imag;
    end
    element_real = saturate32(scaled_real);
    element_imag = saturate32(scaled_imag);
  end

  always_ff @(posedge adp_clk) begin
    // Stage 3: the correction of an update, or the step of a weight, whose word was read a cycle
    // earlier because the port writes an element in this slot
    correction_real <= correction_clear ? 34'sd0 : scale_of(product_real, correction_amount);
    correction_imag <= correction_clear_imag ? 34'sd0 : scale_of(product_imag, correction_amount);
    if (tag_op[3] == OP_WEIGHT) begin
      weight_word_real <= covariance_word[63:32];
      weight_word_imag <= covariance_word[31:0];
    end

    // Stage 4: the element less its correction, or the weight plus its step
    if (tag_op[4] == OP_WEIGHT) begin
      difference_real <= 35'(weight_word_real) + 35'(correction_real);
      difference_imag <= 35'(weight_word_imag) + 35'(correction_imag);
    end else begin
      difference_real <= 35'($signed(covariance_word[63:32])) - 35'(correction_real);
      difference_imag <= 35'($signed(covariance_word[31:0])) - 35'(correction_imag);
    end

    // Stage 5: scaled element, written to the memory here
    element_real_q <= element_real;
    element_imag_q <= element_imag;

    // Stage 6: element operand for the accumulations
    if (tag_valid[6] && tag_op[6] == OP_UPDATE) begin
      element_operand_real <= operand_of(42'(element_real_q), 5'(covariance_shift));
      element_operand_imag <= operand_of(42'(element_imag_q), 5'(covariance_shift));
    end
  end

  // ACCUMULATORS AND RESULTS
  always_ff @(posedge adp_clk) begin
    // Observation terms
    if (post_valid && post_op == OP_SQUARE) begin
      new_square <= 18'((product_real + 37'sd16384) >>> 15);
    end
    if (post_valid && post_op == OP_CUBE) begin
      new_cubic_real <= operand_of(42'(product_real), 5'd15);
      new_cubic_imag <= operand_of(42'(product_imag), 5'd15);
    end
    if (post_valid && post_op == OP_QUINT) begin
      new_quintic_real <= operand_of(42'(product_real), 5'd15);
      new_quintic_imag <= operand_of(42'(product_imag), 5'd15);
    end

    // Alpha and the reciprocal's input
    if (state == STEP && cycle == 9'd0) begin
      alpha <= 42'sd0;
    end else if (post_valid && post_op == OP_ALPHA) begin
      alpha <= alpha + 42'(product_real);
    end
    if (state == STEP && cycle == 9'(SIZE + 5)) begin
      alpha_halved <= (55'(alpha) <<< 13) >>> alpha_amount;
    end
    if (state == STEP && cycle == 9'(SIZE + 6)) begin
      denominator <= denominator_of(alpha_halved, lambda);
    end
    if (state == STEP && cycle == 9'(SIZE + 7)) begin
      {denominator_bit, mantissa} <= normalize(denominator);
    end

    // Error
    if (state == STEP && cycle == 9'(BLOCK_START)) begin
      error_real <= 42'($signed(desired_real)) <<< 12;
      error_imag <= 42'($signed(desired_imag)) <<< 12;
    end else if (post_valid && post_op == OP_ERROR) begin
      error_real <= error_real - 42'(product_real);
      error_imag <= error_imag - 42'(product_imag);
    end
    if (state == LOAD) begin
      error_operand_real <= 18'sd0;
      error_operand_imag <= 18'sd0;
    end else if (state == STEP && cycle == 9'(ERROR_DONE) && !priming) begin
      error_operand_real <= operand_of(error_real, 5'd12);
      error_operand_imag <= operand_of(error_imag, 5'd12);
    end

    // Exponents of the step
    if (state == LOAD) begin
      weight_scale <= 8'sd0;
      update_scale <= 8'sd0;
    end else if (state == STEP && cycle == 9'(GAIN_START) && !priming) begin
      weight_scale <= 8'(exponent_sum) - 8'sd2 - 8'(denominator_bit);
      update_scale <= 8'(2 * exponent_sum) - 8'sd26 - 8'(denominator_bit);
    end

    // Block exponent of g, and the covariance exponent
    if (state == LOAD) begin
      covariance_shift <= path_shift[fit_path];
    end else if ((state == STEP && cycle == 9'd0) || (state == FINISH && cycle == 9'd0)) begin
      used_shift       <= covariance_shift;
      covariance_shift <= written_shift;
      gain_shift       <= (gain_top > 6'd16) ? 5'(gain_top - 6'd16) : 5'd0;
    end
    if (state == STEP && cycle == 9'(PASS_START)) begin
      written_bits <= 32'd0;
    end else if (tag_valid[5] && tag_op[5] == OP_UPDATE) begin
      written_bits <= written_bits | magnitude32(element_real) | magnitude32(element_imag);
    end

    // Table accumulator
    if (post_valid && post_op == OP_TABLE) begin
      table_real <= (tag_first[3] ? 32'sd0 : table_real) + 32'(product_real);
      table_imag <= (tag_first[3] ? 32'sd0 : table_imag) + 32'(product_imag);
    end
  end

  // alpha is shifted by 12 - (x - 26), from 0 to 38, as in scale_of, one cycle ahead of the
  // rounding, the clamp to 0 .. 2^47 - 1 and the addition of lambda_20, which share one adder.
  function automatic logic [47:0] denominator_of(input logic signed [54:0] halved, input logic [20:0] base);
    logic [49:0] sum;
    if (halved < -55'sd1) begin
      return 48'(base);
    end else if (halved >= 55'sh0FFFFFFFFFFFF) begin
      return 48'h7FFFFFFFFFFF + 48'(base);
    end
    sum = 50'(halved[48:0]) + 50'd1 + {28'd0, base, 1'b0};
    return sum[48:1];
  endfunction

  // Exponents that hold for a whole step are registered ahead of their shifters.
  always_ff @(posedge adp_clk) begin
    exponent_sum <= 6'(used_shift) + 6'(gain_shift);
    alpha_amount <= 6'd38 - exponent_sum;
    lambda       <= (fit_forgetting == 4'd0) ? 21'd1048576 : 21'd1048576 - (21'd1 << (5'd20 - 5'(fit_forgetting)));
  end

  // Per-entry registers
  // One adder, rounder or shifter serves every entry, and its result goes to the entry that the
  // tag or the cycle names.
  logic [3:0]         target;              // accumulation target, or cycle - 1 outside the pass
  logic signed [39:0] target_sum_real;
  logic signed [39:0] target_sum_imag;
  logic signed [39:0] target_real;
  logic signed [39:0] target_imag;
  logic [3:0]         gain_index;
  logic signed [17:0] gain_next_real;
  logic signed [17:0] gain_next_imag;
  logic signed [17:0] kalman_next_real;
  logic signed [17:0] kalman_next_imag;

  always_comb begin
    target_real              = accumulator_real[target];
    target_imag              = accumulator_imag[target];
    target_sum_real          = target_real + 40'(product_real);
    target_sum_imag          = target_imag + 40'(product_imag);
    gain_index               = target;
    gain_next_real           = operand_of(42'(target_real), gain_shift);
    gain_next_imag           = operand_of(42'(target_imag), gain_shift);
    kalman_next_real         = operand_of(42'(product_real), 5'd17);
    kalman_next_imag         = operand_of(42'(product_imag), 5'd17);
  end

  // The g accumulators share one read port. The block exponent of g is collected as each g_i
  // takes its last term, which is the row term of element (i, P-1).
  always_ff @(posedge adp_clk) begin
    if (tag_valid[2] && tag_op[2] == OP_COLUMN) begin
      target <= tag_column[2];
    end else if (tag_valid[2] && tag_op[2] == OP_ROW) begin
      target <= tag_row[2];
    end else begin
      target <= 4'(cycle);
    end
  end

  always_ff @(posedge adp_clk) begin
    if (state == STEP && cycle == 9'(PASS_START)) begin
      for (int index = 0; index < SIZE; index++) begin
        accumulator_real[index] <= 40'sd0;
        accumulator_imag[index] <= 40'sd0;
      end
      gain_bits <= 40'd0;
    end else if (post_valid && (post_op == OP_ROW || post_op == OP_COLUMN)) begin
      accumulator_real[target] <= target_sum_real;
      accumulator_imag[target] <= target_sum_imag;
      if (post_op == OP_ROW && tag_column[3] == 4'(SIZE - 1)) begin
        gain_bits <= gain_bits | magnitude40(target_sum_real) | magnitude40(target_sum_imag);
      end
    end

    if (state == STEP && cycle >= 9'd1 && cycle <= 9'(SIZE) && !priming) begin
      gain_real[gain_index] <= gain_next_real;
      gain_imag[gain_index] <= gain_next_imag;
    end

    if (state == LOAD) begin
      for (int index = 0; index < SIZE; index++) begin
        kalman_real[index] <= 18'sd0;
        kalman_imag[index] <= 18'sd0;
      end
    end else if (post_valid && post_op == OP_GAIN) begin
      kalman_real[tag_row[3]] <= kalman_next_real;
      kalman_imag[tag_row[3]] <= kalman_next_imag;
    end
  end

  // Covariance exponent of each path
  // A fit stopped by lost buffers keeps the sp of its last pass, taken in the
  // cycle after the step as FINISH takes it.
  logic stopped;

  assign written_shift = (top_bit({16'd0, written_bits}) > 6'd15) ? 4'(top_bit({16'd0, written_bits}) - 6'd15) : 4'd0;

  always_ff @(posedge adp_clk) begin
    stopped <= step_end && lost;
  end

  always_ff @(posedge adp_clk) begin
    if (state == INIT) begin
      for (int path = 0; path < 4; path++) begin
        path_shift[path] <= initial_shift(DEFAULT_EXPONENT);
      end
    end else if (state == RESTART) begin
      path_shift[fit_path] <= initial_shift(fit_exponent);
    end else if (state == FINISH && cycle == 9'd1) begin
      path_shift[fit_path] <= covariance_shift;
    end else if (stopped) begin
      path_shift[fit_path] <= written_shift;
    end
  end

  // RECIPROCAL
  logic reciprocal_start;

  always_ff @(posedge adp_clk) begin
    reciprocal_start <= state == STEP && cycle == 9'(SIZE + 7);
  end

  hawfinch_engine_reciprocal u_reciprocal (
    .clk      (adp_clk),
    .start    (reciprocal_start),
    .divisor  (mantissa),
    .quotient (reciprocal)
  );

  // COVARIANCE MEMORY PORT
  // Error and table products take wo from the memory, read one cycle ahead.
  logic       weight_fetch;
  logic [6:0] weight_fetch_address;

  always_comb begin
    weight_fetch         = 1'b0;
    weight_fetch_address = 7'(TRIANGLE);
    if (state == STEP && !priming && cycle >= 9'(BLOCK_START - 1) && cycle < 9'(BLOCK_END)
        && block_next_index < 6'(SIZE)) begin
      weight_fetch         = 1'b1;
      weight_fetch_address = 7'(TRIANGLE) + 7'(block_next_index);
    end else if (state == TABLE && cycle < 9'(TABLE_OPS)) begin
      weight_fetch         = 1'b1;
      weight_fetch_address = 7'(TRIANGLE) + 7'(3 * table_next_count[6:4]) + 7'(table_next_order);
    end else if (state == TABLE && cycle == 9'(TABLE_OPS + 4)) begin
      weight_fetch         = 1'b1;
      weight_fetch_address = 7'(TRIANGLE + LEFT);
    end else if (state == TABLE && cycle == 9'(TABLE_OPS + 5)) begin
      weight_fetch         = 1'b1;
      weight_fetch_address = 7'(TRIANGLE + RIGHT);
    end
  end

  logic [3:0]         init_exponent;
  logic signed [31:0] init_diagonal;
  logic [6:0]         init_address;
  logic [63:0]        init_word;

  assign init_exponent = (state == INIT) ? DEFAULT_EXPONENT : fit_exponent;
  assign init_diagonal = initial_diagonal(init_exponent);

  always_comb begin
    init_address = 7'(cycle);
    if (init_address < 7'(TRIANGLE)) begin
      init_word = (order_row == order_column) ? {init_diagonal, 32'd0} : 64'd0;
    end else if (init_address == 7'(TRIANGLE)) begin
      init_word = {32'sd16777216, 32'd0};
    end else begin
      init_word = 64'd0;
    end
  end

  always_comb begin
    covariance_enable     = 4'd0;
    covariance_write      = 1'b0;
    covariance_address    = 7'd0;
    covariance_write_data = {element_real, element_imag};
    if (state == INIT && cycle < 9'(WORDS)) begin
      covariance_enable     = 4'hF;
      covariance_write      = 1'b1;
      covariance_address    = init_address;
      covariance_write_data = init_word;
    end else if (state == RESTART) begin
      covariance_enable[fit_path] = 1'b1;
      covariance_write            = 1'b1;
      covariance_address          = init_address;
      covariance_write_data       = init_word;
    end else if (tag_valid[3] && tag_op[3] == OP_UPDATE) begin
      covariance_enable[fit_path] = 1'b1;
      covariance_address          = tag_address[3][6:0];
    end else if (tag_valid[5] && tag_op[5] == OP_UPDATE && !priming) begin
      covariance_enable[fit_path] = 1'b1;
      covariance_write            = 1'b1;
      covariance_address          = tag_address[5][6:0];
    end else if (tag_valid[2] && tag_op[2] == OP_WEIGHT) begin
      covariance_enable[fit_path] = 1'b1;
      covariance_address          = tag_address[2][6:0];
    end else if (tag_valid[5] && tag_op[5] == OP_WEIGHT) begin
      covariance_enable[fit_path] = 1'b1;
      covariance_write            = 1'b1;
      covariance_address          = tag_address[5][6:0];
    end else if (weight_fetch) begin
      covariance_enable[fit_path] = 1'b1;
      covariance_address          = weight_fetch_address;
    end
  end

  // TABLE MEMORY PORT
  logic        engine_table_write;
  logic [7:0]  engine_table_address;
  logic [31:0] engine_table_data;
  logic        loader_read;
  logic [7:0]  loader_address;
  logic [31:0] table_read_data;

  always_comb begin
    engine_table_write   = 1'b0;
    engine_table_address = 8'(cycle);
    engine_table_data    = 32'd0;
    if (state == INIT) begin
      engine_table_write = 1'b1;
      engine_table_data  = (cycle[5:4] == 2'd0) ? 32'h0040_0000 : 32'd0;
    end else if (tag_valid[4] && tag_op[4] == OP_TABLE && tag_last[4]) begin
      engine_table_write   = 1'b1;
      engine_table_address = tag_address[4];
      engine_table_data    = {8'd0, table_part(table_real), table_part(table_imag)};
    end else if (state == TABLE && cycle == 9'(TABLE_OPS + 5)) begin
      engine_table_write   = 1'b1;
      engine_table_address = {fit_path, 2'd3, 4'd0};
      engine_table_data    = {coefficient_part(covariance_word[63:32]), coefficient_part(covariance_word[31:0])};
    end else if (state == TABLE && cycle == 9'(TABLE_OPS + 6)) begin
      engine_table_write   = 1'b1;
      engine_table_address = {fit_path, 2'd3, 4'd1};
      engine_table_data    = {coefficient_part(covariance_word[63:32]), coefficient_part(covariance_word[31:0])};
    end
  end

  hawfinch_table_memory u_table_memory (
    .clk        (adp_clk),
    .enable     (engine_table_write || loader_read),
    .write      (engine_table_write),
    .address    (loader_read ? loader_address : engine_table_address),
    .write_data (engine_table_data),
    .read_data  (table_read_data)
  );

  // LOADER
  hawfinch_loader u_loader (
    .clk             (adp_clk),
    .srst_n          (adp_srst_n),
    .clear           (adp_clear),
    .start           (loader_start),
    .start_set       (fit_set),
    .start_rate      (fit_rate),
    .busy            (loader_busy),
    .table_read      (loader_read),
    .table_address   (loader_address),
    .table_read_data (table_read_data),
    .fifo_valid      (update_valid),
    .fifo_ready      (update_ready),
    .fifo_data       (update_data),
    .frame_request   (frame_request),
    .frame_done      (frame_done)
  );

endmodule
