// Decoder for the configuration packets received on path 0.
module hawfinch_packet_decoder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  input  logic [31:0]  word,

  output logic         table_valid,
  output logic [1:0]   table_lane,
  output logic [7:0]   table_address,
  output logic [31:0]  table_data,
  input  logic         table_ready,
  output logic         apply_tables,

  output logic         set_write_valid,
  output logic [6:0]   set_write_set,
  output logic [127:0] set_write_low,
  output logic [127:0] set_write_high,
  input  logic         set_write_ready,
  output logic         set_collecting,

  output logic         select_valid,
  output logic [6:0]   select_set,

  output logic         capture_request,
  output logic [1:0]   capture_path,
  output logic [7:0]   capture_delay,

  output logic         command_valid,
  output logic [31:0]  command,
  output logic         report_valid,
  output logic [31:0]  report
);

  localparam logic [3:0] WRITE_SET    = 4'h1;
  localparam logic [3:0] SELECT_SET   = 4'h2;
  localparam logic [3:0] CAPTURE      = 4'h3;
  localparam logic [3:0] ADAPT        = 4'h4;
  localparam logic [3:0] SET_PARAM    = 4'h5;
  localparam logic [3:0] WRITE_TABLE  = 4'h6;
  localparam logic [3:0] APPLY_TABLES = 4'h7;

  localparam logic [3:0] ERROR_OPCODE    = 4'd1;
  localparam logic [3:0] ERROR_LENGTH    = 4'd2;
  localparam logic [3:0] ERROR_TRUNCATED = 4'd3;
  localparam logic [3:0] ERROR_BUSY      = 4'd4;

  localparam logic [6:0] WORD_TIMEOUT = 7'd64;

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    DISCARD
  } state_t;

  state_t      state;
  logic [3:0]  held_opcode;
  logic [23:0] held_arguments;
  logic [3:0]  held_length;
  logic [3:0]  word_count;
  logic [6:0]  gap;
  logic [31:0] set_words [8];
  logic [2:0]  select_guard;
  logic [1:0]  apply_delay;

  // HEADER FIELDS
  logic [3:0]  header_opcode;
  logic [3:0]  header_length;
  logic        header_known;
  logic [3:0]  header_expected;
  logic        header_seen;

  assign header_opcode = word[31:28];
  assign header_length = word[27:24];
  assign header_known = (header_opcode >= WRITE_SET) && (header_opcode <= APPLY_TABLES);
  assign header_expected = (header_opcode == WRITE_SET || header_opcode == WRITE_TABLE) ? 4'd8 : 4'd0;
  assign header_seen = word_valid && (state == HEADER);

  // PACKET EVENTS
  logic        payload_word;
  logic        last_word;
  logic        timeout;
  logic        truncated;
  logic        header_unknown;
  logic        header_mislength;
  logic        packet_done;
  logic [3:0]  packet_opcode;
  logic [23:0] packet_arguments;
  logic        select_busy;

  assign payload_word = word_valid && (state == PAYLOAD);
  assign last_word = (word_count == held_length - 4'd1);
  assign timeout = !word_valid && (state != HEADER) && (gap == WORD_TIMEOUT);
  assign truncated = timeout && (state == PAYLOAD);
  assign header_unknown = header_seen && !header_known;
  assign header_mislength = header_seen && header_known && (header_length != header_expected);

  assign packet_done = (header_seen && header_known && header_length == header_expected && header_length == 4'd0)
                    || (payload_word && last_word);
  assign packet_opcode = (state == HEADER) ? header_opcode : held_opcode;
  assign packet_arguments = (state == HEADER) ? word[23:0] : held_arguments;
  assign select_busy = (select_guard != 3'd0);

  logic select_accept;
  logic select_reject;

  assign select_accept = packet_done && (packet_opcode == SELECT_SET) && !select_busy;
  assign select_reject = packet_done && (packet_opcode == SELECT_SET) && select_busy;

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      word_count <= 4'd0;
      gap <= 7'd0;
    end else begin
      if (word_valid) begin
        gap <= 7'd1;
      end else if (gap != WORD_TIMEOUT) begin
        gap <= gap + 7'd1;
      end

      case (state)
        HEADER: begin
          word_count <= 4'd0;
          if (header_seen && header_length != 4'd0) begin
            if (header_unknown || header_mislength) begin
              state <= DISCARD;
            end else begin
              state <= PAYLOAD;
            end
          end
        end
        default: begin
          if (word_valid) begin
            word_count <= word_count + 4'd1;
            if (last_word) begin
              state <= HEADER;
            end
          end else if (timeout) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_seen) begin
      held_opcode <= header_opcode;
      held_arguments <= word[23:0];
      held_length <= header_length;
    end
  end

  // COUPLING SET WORDS
  always_ff @(posedge clk) begin
    if (payload_word && held_opcode == WRITE_SET) begin
      set_words[word_count[2:0]] <= word;
    end
  end

  assign set_write_low = {set_words[3], set_words[2], set_words[1], set_words[0]};
  assign set_write_high = {set_words[7], set_words[6], set_words[5], set_words[4]};
  assign set_collecting = ((state == PAYLOAD) && (held_opcode == WRITE_SET)) || set_write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_write_valid <= 1'b0;
    end else if (packet_done && packet_opcode == WRITE_SET) begin
      set_write_valid <= 1'b1;
    end else if (set_write_ready) begin
      set_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_done && packet_opcode == WRITE_SET) begin
      set_write_set <= packet_arguments[6:0];
    end
  end

  // TABLE WORDS
  logic        table_push;
  logic [33:0] table_entry;
  logic [33:0] table_head;

  assign table_push = payload_word && (held_opcode == WRITE_TABLE);
  assign table_entry = {held_arguments[1:0], 2'b00, held_arguments[3:2], held_arguments[4], word_count[2:0], word[23:0]};

  hawfinch_table_buffer u_table_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (table_push),
    .push_entry (table_entry),
    .head_valid (table_valid),
    .head_entry (table_head),
    .head_ready (table_ready)
  );

  assign table_lane = table_head[33:32];
  assign table_address = table_head[31:24];
  assign table_data = {8'h00, table_head[23:0]};

  // APPLY_TABLES goes out in cycle e + 3, once every earlier table word has
  // reached its lane; words of later packets may still wait in the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_delay <= 2'b00;
      apply_tables <= 1'b0;
    end else begin
      apply_delay <= {apply_delay[0], packet_done && (packet_opcode == APPLY_TABLES)};
      apply_tables <= apply_delay[1];
    end
  end

  // SET CHANGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_guard <= 3'd0;
    end else begin
      select_valid <= select_accept;
      if (select_accept) begin
        select_guard <= 3'd7;
      end else if (select_busy) begin
        select_guard <= select_guard - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_accept) begin
      select_set <= packet_arguments[6:0];
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_request <= 1'b0;
    end else begin
      capture_request <= packet_done && (packet_opcode == CAPTURE);
    end
  end

  always_ff @(posedge clk) begin
    if (packet_done && packet_opcode == CAPTURE) begin
      capture_path <= packet_arguments[9:8];
      capture_delay <= packet_arguments[7:0];
    end
  end

  // ENGINE COMMANDS AND REPORTS
  logic        engine_command;
  logic        packet_error;
  logic [3:0]  error_kind;
  logic [3:0]  error_opcode;

  assign engine_command = packet_done && (packet_opcode == ADAPT || packet_opcode == SET_PARAM);
  assign packet_error = header_unknown || header_mislength || truncated || select_reject;

  always_comb begin
    error_kind = ERROR_BUSY;
    error_opcode = packet_opcode;
    if (header_unknown) begin
      error_kind = ERROR_OPCODE;
    end else if (header_mislength) begin
      error_kind = ERROR_LENGTH;
    end else if (truncated) begin
      error_kind = ERROR_TRUNCATED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      command_valid <= engine_command;
      report_valid <= packet_done || packet_error;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_command) begin
      command <= {packet_opcode, 4'h0, packet_arguments};
    end
    if (packet_error) begin
      report <= {4'h2, error_kind, error_opcode, 20'h00000};
    end else if (packet_done) begin
      report <= {4'h1, packet_opcode, packet_arguments};
    end
  end

endmodule
