`timescale 1ns / 1ps

package hawfinch_tb_pkg;

  localparam int LANES = 4;
  localparam int TAPS = hawfinch_pkg::MEM_TAPS;
  localparam int LATENCY = 14;
  localparam int HISTORY = 1024;
  localparam int SLOTS = 64;
  localparam int PAYLOAD_GAP = 64;
  localparam int SELECT_SPACING = 8;
  localparam int MAX_FAILURES = 40;
  localparam int CANDIDATES = 64;
  localparam int RESET_ENTRY = 10;       // cycles from rst_n falling to the outputs going idle

  // OPCODES AND STATUS EVENTS
  localparam bit [3:0] OP_WRITE_SET = 4'h1;
  localparam bit [3:0] OP_SELECT_SET = 4'h2;
  localparam bit [3:0] OP_CAPTURE = 4'h3;
  localparam bit [3:0] OP_ADAPT = 4'h4;
  localparam bit [3:0] OP_SET_PARAM = 4'h5;
  localparam bit [3:0] OP_WRITE_TABLE = 4'h6;
  localparam bit [3:0] OP_APPLY_TABLES = 4'h7;

  localparam bit [3:0] EV_ACCEPTED = 4'h1;
  localparam bit [3:0] EV_ERROR = 4'h2;
  localparam bit [3:0] EV_CAPTURE_ABORTED = 4'h3;
  localparam bit [3:0] EV_CAPTURE_COMPLETE = 4'h4;
  localparam bit [3:0] EV_FIT_DONE = 4'h5;
  localparam bit [3:0] EV_FIT_SKIPPED = 4'h6;
  localparam bit [3:0] EV_FRAME_DISCARDED = 4'h7;
  localparam bit [3:0] EV_FRAME_APPLIED = 4'h8;
  localparam bit [3:0] EV_RATE_CHANGED = 4'h9;
  localparam bit [3:0] EV_DROPPED = 4'hA;

  localparam bit [3:0] ERROR_OPCODE = 4'd1;
  localparam bit [3:0] ERROR_LENGTH = 4'd2;
  localparam bit [3:0] ERROR_TRUNCATED = 4'd3;
  localparam bit [3:0] ERROR_BUSY = 4'd4;

  localparam logic [23:0] UNITY = 24'h400000;   // 1.0 in I, 0 in Q

  // ARITHMETIC
  function automatic longint part16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint part12(logic [11:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic [15:0] saturate16(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic int table_index(logic [31:0] sample);
    longint i = part16(sample[31:16]);
    longint q = part16(sample[15:0]);
    longint power = i * i + q * q;
    if (power >= 64'sd1073741824)
      return 15;
    return int'((power >>> 26) & 15);
  endfunction

  // T x, exact, Q3.25
  function automatic void tap_term(logic [23:0] entry, logic [31:0] sample,
                                   output longint real_part, output longint imag_part);
    longint ti = part12(entry[23:12]);
    longint tq = part12(entry[11:0]);
    longint xi = part16(sample[31:16]);
    longint xq = part16(sample[15:0]);
    real_part = ti * xi - tq * xq;
    imag_part = ti * xq + tq * xi;
  endfunction

  // c z, exact, Q2.30
  function automatic void coupling_term(logic [31:0] coefficient, logic [31:0] z,
                                        output longint real_part, output longint imag_part);
    longint ci = part16(coefficient[31:16]);
    longint cq = part16(coefficient[15:0]);
    longint zi = part16(z[31:16]);
    longint zq = part16(z[15:0]);
    real_part = ci * zi - cq * zq;
    imag_part = ci * zq + cq * zi;
  endfunction

  function automatic logic [31:0] header(bit [3:0] opcode, bit [3:0] length, logic [23:0] arguments);
    return {opcode, length, arguments};
  endfunction

  function automatic int payload_length(bit [3:0] opcode);
    case (opcode)
      OP_WRITE_SET, OP_WRITE_TABLE: return 8;
      OP_SELECT_SET, OP_CAPTURE, OP_ADAPT, OP_SET_PARAM, OP_APPLY_TABLES: return 0;
      default: return -1;
    endcase
  endfunction

  // ENGINE ARITHMETIC
  localparam int FIT_SIZE = 3 * TAPS + 2;
  localparam int TRIANGLE = FIT_SIZE * (FIT_SIZE + 1) / 2;
  localparam int CAPTURE_SAMPLES = 256;
  localparam int COEFFICIENT_TAP = 3;
  localparam longint OPERAND_LIMIT = 131071;   // 18-bit operands clamp symmetrically
  localparam longint DIVIDEND = (longint'(1) <<< 34) - 1;

  function automatic longint clamp(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  // rnd(v, s); shifts past the longint give zero because no operand reaches 2^61
  function automatic longint rounded(longint value, int shift);
    if (shift <= 0)
      return value;
    if (shift > 62)
      return 0;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // satN(scl(v, s)), with the overflow of a long left shift caught before it happens
  function automatic longint scaled(longint value, int shift, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    if (shift < 0)
      return clamp(rounded(value, -shift), bits);
    if (value > 0 && (shift >= bits - 1 || value > (high >>> shift)))
      return high;
    if (value < 0 && (shift >= bits - 1 || value < -((high + 1) >>> shift)))
      return -high - 1;
    return value <<< shift;
  endfunction

  function automatic longint operand(longint value, int shift);
    longint result = rounded(value, shift);
    if (result > OPERAND_LIMIT)
      return OPERAND_LIMIT;
    if (result < -OPERAND_LIMIT)
      return -OPERAND_LIMIT;
    return result;
  endfunction

  function automatic int top_bit(longint value);
    for (int position = 62; position >= 0; position--)
      if (value[position])
        return position;
    return -1;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? ~value : value;
  endfunction

  // The engine's fit and table images, with each path's state kept from its reset on.
  class hawfinch_engine_model;

    int forgetting;
    int exponent;
    longint cov_real [LANES][TRIANGLE];
    longint cov_imag [LANES][TRIANGLE];
    longint weight_real [LANES][FIT_SIZE];
    longint weight_imag [LANES][FIT_SIZE];
    int cov_shift [LANES];
    logic [31:0] image [256];
    int row [TRIANGLE];
    int column [TRIANGLE];

    // step in hand
    longint term_real [TAPS][3];
    longint term_imag [TAPS][3];
    longint u_real [FIT_SIZE];
    longint u_imag [FIT_SIZE];
    longint g_real [FIT_SIZE];
    longint g_imag [FIT_SIZE];
    longint go_real [FIT_SIZE];
    longint go_imag [FIT_SIZE];
    longint ko_real [FIT_SIZE];
    longint ko_imag [FIT_SIZE];

    function new();
      int element = 0;
      for (int i = 0; i < FIT_SIZE; i++)
        for (int j = i; j < FIT_SIZE; j++) begin
          row[element] = i;
          column[element] = j;
          element++;
        end
      reset();
    endfunction

    function void reset();
      forgetting = 6;
      exponent = 8;
      for (int path = 0; path < LANES; path++)
        restart(path);
      for (int address = 0; address < 256; address++)
        image[address] = (address[5:4] == 0) ? {8'h0, UNITY} : 32'h0;
    endfunction

    function void restart(int path);
      longint diagonal = clamp(longint'(1) <<< (exponent + 16), 32);
      for (int element = 0; element < TRIANGLE; element++) begin
        cov_real[path][element] = (row[element] == column[element]) ? diagonal : 0;
        cov_imag[path][element] = 0;
      end
      for (int i = 0; i < FIT_SIZE; i++) begin
        weight_real[path][i] = (i == 0) ? (longint'(1) <<< 24) : 0;
        weight_imag[path][i] = 0;
      end
      cov_shift[path] = top_bit(diagonal) - 15;
    endfunction

    function void set_param(logic [31:0] word);
      forgetting = (word[3:0] > 6) ? 6 : int'(word[3:0]);
      exponent = (word[11:8] > 8) ? 8 : int'(word[11:8]);
    endfunction

    // OBSERVATION TERMS AND REGRESSOR
    function void observe(logic [31:0] sample);
      longint oi = part16(sample[31:16]);
      longint oq = part16(sample[15:0]);
      longint power = rounded(oi * oi + oq * oq, 15);
      for (int tap = TAPS - 1; tap > 0; tap--)
        for (int order = 0; order < 3; order++) begin
          term_real[tap][order] = term_real[tap - 1][order];
          term_imag[tap][order] = term_imag[tap - 1][order];
        end
      term_real[0][0] = oi;
      term_imag[0][0] = oq;
      term_real[0][1] = operand(oi * power, 15);
      term_imag[0][1] = operand(oq * power, 15);
      term_real[0][2] = operand(term_real[0][1] * power, 15);
      term_imag[0][2] = operand(term_imag[0][1] * power, 15);
    endfunction

    function void regressor(logic [31:0] left, logic [31:0] right);
      for (int tap = 0; tap < TAPS; tap++)
        for (int order = 0; order < 3; order++) begin
          u_real[3 * tap + order] = term_real[tap][order];
          u_imag[3 * tap + order] = term_imag[tap][order];
        end
      u_real[3 * TAPS] = part16(left[31:16]);
      u_imag[3 * TAPS] = part16(left[15:0]);
      u_real[3 * TAPS + 1] = part16(right[31:16]);
      u_imag[3 * TAPS + 1] = part16(right[15:0]);
    endfunction

    // COVARIANCE PASS
    // Updates the triangle with ko conj(go) (when update is set) and forms g = P v for the
    // regressor in u; returns the exponent that the g accumulators were formed with.
    function int covariance_pass(int path, bit update, int update_shift, int shift_forgetting);
      longint bits = 0;
      int used = cov_shift[path];
      for (int i = 0; i < FIT_SIZE; i++) begin
        g_real[i] = 0;
        g_imag[i] = 0;
      end
      for (int element = 0; element < TRIANGLE; element++) begin
        int i = row[element];
        int j = column[element];
        longint p_real = cov_real[path][element];
        longint p_imag = cov_imag[path][element];
        longint po_real;
        longint po_imag;
        if (update) begin
          longint c_real = ko_real[i] * go_real[j] + ko_imag[i] * go_imag[j];
          longint c_imag = (i == j) ? 0 : ko_imag[i] * go_real[j] - ko_real[i] * go_imag[j];
          p_real -= scaled(c_real, update_shift, 34);
          p_imag -= scaled(c_imag, update_shift, 34);
          if (shift_forgetting > 0) begin
            p_real += p_real >>> shift_forgetting;
            p_imag += p_imag >>> shift_forgetting;
          end
          p_real = clamp(p_real, 32);
          p_imag = clamp(p_imag, 32);
          cov_real[path][element] = p_real;
          cov_imag[path][element] = p_imag;
        end
        bits |= magnitude(p_real) | magnitude(p_imag);
        po_real = operand(p_real, used);
        po_imag = operand(p_imag, used);
        g_real[i] += po_real * u_real[j] + po_imag * u_imag[j];
        g_imag[i] += po_imag * u_real[j] - po_real * u_imag[j];
        if (i != j) begin
          g_real[j] += po_real * u_real[i] - po_imag * u_imag[i];
          g_imag[j] += -po_real * u_imag[i] - po_imag * u_real[i];
        end
      end
      cov_shift[path] = (top_bit(bits) > 15) ? top_bit(bits) - 15 : 0;
      return used;
    endfunction

    // w += sat34(scl(ko e, s)) for every weight
    function void weight_step(int path, longint error_real, longint error_imag, int shift);
      for (int i = 0; i < FIT_SIZE; i++) begin
        longint step_real = ko_real[i] * error_real - ko_imag[i] * error_imag;
        longint step_imag = ko_real[i] * error_imag + ko_imag[i] * error_real;
        weight_real[path][i] = clamp(weight_real[path][i] + scaled(step_real, shift, 34), 32);
        weight_imag[path][i] = clamp(weight_imag[path][i] + scaled(step_imag, shift, 34), 32);
      end
    endfunction

    // FIT
    function void fit(int path, const ref logic [31:0] desired [CAPTURE_SAMPLES],
                      const ref logic [31:0] left [CAPTURE_SAMPLES],
                      const ref logic [31:0] right [CAPTURE_SAMPLES],
                      const ref logic [31:0] observed [CAPTURE_SAMPLES]);
      longint lambda = (longint'(1) <<< 20) - ((forgetting > 0) ? (longint'(1) <<< (20 - forgetting)) : 0);
      int first = TAPS - 1;
      int fit_exponent = exponent;
      int pass_shift;
      int weight_shift = 0;
      longint error_real = 0;
      longint error_imag = 0;
      logic [31:0] target;

      // priming pass
      for (int n = 0; n <= first; n++)
        observe(observed[n]);
      regressor(left[first], right[first]);
      target = desired[first];
      pass_shift = covariance_pass(path, 0, 0, 0);
      for (int i = 0; i < FIT_SIZE; i++) begin
        ko_real[i] = 0;
        ko_imag[i] = 0;
      end

      for (int n = first; n < CAPTURE_SAMPLES; n++) begin
        longint bits = 0;
        int gain_shift;
        int exponent_sum;
        longint alpha = 0;
        longint denominator;
        int denominator_bit;
        longint reciprocal;
        longint sum_real;
        longint sum_imag;
        int following = (n + 1) % CAPTURE_SAMPLES;

        // g operands and alpha
        for (int i = 0; i < FIT_SIZE; i++)
          bits |= magnitude(g_real[i]) | magnitude(g_imag[i]);
        gain_shift = (top_bit(bits) > 16) ? top_bit(bits) - 16 : 0;
        for (int i = 0; i < FIT_SIZE; i++) begin
          go_real[i] = operand(g_real[i], gain_shift);
          go_imag[i] = operand(g_imag[i], gain_shift);
          alpha += u_real[i] * go_real[i] - u_imag[i] * go_imag[i];
        end
        exponent_sum = pass_shift + gain_shift;
        alpha = scaled(alpha, exponent_sum - 26, 48);
        denominator = lambda + ((alpha > 0) ? alpha : 0);
        denominator_bit = top_bit(denominator);
        reciprocal = DIVIDEND / (denominator >>> (denominator_bit - 17));

        // weights from the previous step's gain and error, then this step's error
        weight_step(path, error_real, error_imag, weight_shift);
        sum_real = part16(target[31:16]) <<< 12;
        sum_imag = part16(target[15:0]) <<< 12;
        for (int i = 0; i < FIT_SIZE; i++) begin
          longint wo_real = operand(weight_real[path][i], 12);
          longint wo_imag = operand(weight_imag[path][i], 12);
          sum_real -= wo_real * u_real[i] - wo_imag * u_imag[i];
          sum_imag -= wo_real * u_imag[i] + wo_imag * u_real[i];
        end
        error_real = operand(sum_real, 12);
        error_imag = operand(sum_imag, 12);

        // gain and the next sample
        for (int i = 0; i < FIT_SIZE; i++) begin
          ko_real[i] = operand(go_real[i] * reciprocal, 17);
          ko_imag[i] = operand(go_imag[i] * reciprocal, 17);
        end
        weight_shift = exponent_sum - 2 - denominator_bit;
        observe(observed[following]);
        regressor(left[following], right[following]);
        target = desired[following];
        pass_shift = covariance_pass(path, 1, 2 * exponent_sum - 26 - denominator_bit,
                                     (cov_shift[path] <= fit_exponent + 1) ? forgetting : 0);
      end
      weight_step(path, error_real, error_imag, weight_shift);
    endfunction

    // TABLE IMAGES
    function void write_images(int path);
      for (int tap = 0; tap < TAPS; tap++) begin
        longint wo_real [3];
        longint wo_imag [3];
        for (int order = 0; order < 3; order++) begin
          wo_real[order] = operand(weight_real[path][3 * tap + order], 12);
          wo_imag[order] = operand(weight_imag[path][3 * tap + order], 12);
        end
        for (int entry = 0; entry < 16; entry++) begin
          longint odd = 2 * entry + 1;
          longint total_real = wo_real[0] * 1024 + wo_real[1] * odd * 32 + wo_real[2] * odd * odd;
          longint total_imag = wo_imag[0] * 1024 + wo_imag[1] * odd * 32 + wo_imag[2] * odd * odd;
          image[path * 64 + tap * 16 + entry] = {8'h0, 12'(clamp(rounded(total_real, 12), 12)),
                                                 12'(clamp(rounded(total_imag, 12), 12))};
        end
      end
      for (int side = 0; side < 2; side++)
        image[path * 64 + COEFFICIENT_TAP * 16 + side] =
          {16'(clamp(rounded(weight_real[path][3 * TAPS + side], 9), 16)),
           16'(clamp(rounded(weight_imag[path][3 * TAPS + side], 9), 16))};
    endfunction

    function logic [23:0] table_entry(int lane, int tap, int entry);
      return image[lane * 64 + tap * 16 + entry][23:0];
    endfunction

    // coefficient k of a set: lane k / 2, left for even k
    function logic [31:0] set_word(int k);
      return image[(k / 2) * 64 + COEFFICIENT_TAP * 16 + k % 2];
    endfunction

  endclass

  // SCOREBOARD
  // The model decodes the packets that the bench drives, keeps the lanes' shadow and active
  // copies, and judges each output sample against the specification's formulas. Applies are
  // queued by the first sample index that uses them, and an output is judged 14 cycles after
  // its input, when every apply that reaches it is known.
  class hawfinch_model;

    // output rules
    localparam byte RULE_NORMAL = 0;
    localparam byte RULE_SKIP = 1;
    localparam byte RULE_IDLE = 2;
    localparam byte RULE_EITHER = 3;

    // event kinds
    localparam byte APPLY_TABLES = 1;
    localparam byte APPLY_COUPLING = 2;
    localparam byte LANE_RESET = 3;
    localparam byte FIT_TABLES = 4;

    // input history
    logic [31:0] sample_data [HISTORY][LANES];
    bit sample_valid [HISTORY][LANES];
    bit sample_void [HISTORY];
    bit mute_port [HISTORY];
    int recorded [HISTORY];

    // active copies seen by the sample being judged
    logic [23:0] table_active [LANES][TAPS][16];
    bit table_known [LANES][TAPS][16];
    logic [31:0] coef_active [LANES][2];
    bit coef_known [LANES][2];

    // shadow tables as the decoder leaves them
    logic [23:0] table_shadow [LANES][TAPS][16];
    bit shadow_known [LANES][TAPS][16];
    bit shadow_fitted;                    // every shadow entry holds a discarded frame's word

    // coupling memory
    logic [31:0] set_coef [128][8];
    bit set_known [128];
    bit set_fitted [128];                 // holds the candidates' coefficients

    // Candidates for a fitted frame, one for each start of the capture that the bench tried.
    // Each output judged while a fitted group is active drops the candidates that it disproves.
    int fit_count;
    logic [23:0] fit_table [CANDIDATES][LANES][TAPS][16];
    logic [31:0] fit_coef [CANDIDATES][LANES][2];
    bit fit_live [CANDIDATES];
    int fit_offset [CANDIDATES];
    bit fit_tables_on;
    bit fit_coef_on;
    bit fit_failed;
    bit fit_switch;                       // a frame is on its way, so the tables may change once
    bit fit_shown;                        // the outputs have used a frame's tables since the bench cleared it

    // outputs and neighbour terms as predicted, for rebuilding a capture
    logic [31:0] predicted_y [HISTORY][LANES];
    logic [31:0] predicted_z [HISTORY][LANES];
    int predicted_sample [HISTORY];

    // pending applies
    int event_cycle [SLOTS];
    byte event_kind [SLOTS];
    logic [23:0] event_table [SLOTS][LANES][TAPS][16];
    bit event_table_known [SLOTS][LANES][TAPS][16];
    logic [31:0] event_coef [SLOTS][LANES][2];
    bit event_coef_known [SLOTS][LANES][2];
    bit event_fitted [SLOTS];
    int event_order [$];
    int event_free [$];

    // packet decoder
    bit decoder_on;
    bit packet_open;
    logic [31:0] packet_header;
    int packet_length;
    int packet_error;
    int packet_last;
    logic [31:0] packet_payload [$];
    bit select_seen;
    int select_end;
    int capture_requests;
    logic [31:0] capture_header;
    int capture_end;
    int adapt_requests;

    // expected packet reports, in order
    logic [31:0] report_word [$];
    logic [31:0] report_mask [$];
    bit report_optional [$];
    int report_cycle [$];
    bit reports_optional;
    int reports_lost;

    // sample reset episodes
    int reset_from [$];
    int reset_until [$];
    bit reset_waiting;
    int reset_fall;
    int reset_release;
    int reset_lowest;
    int reset_highest;
    int reset_expected;
    int reset_first;
    bit reset_blind;

    // windows of output cycles that are not judged
    int skip_from [$];
    int skip_until [$];

    int judged_cycle;
    bit verified;                         // every path of the cycle valid, known and correct
    int failures;
    int failures_shown = MAX_FAILURES;    // +show_failures=N prints more
    int full_checks;
    int last_cycle;

    function new();
      for (int slot = 0; slot < HISTORY; slot++) begin
        recorded[slot] = -1;
        predicted_sample[slot] = -1;
        sample_void[slot] = 0;
        mute_port[slot] = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          sample_data[slot][lane] = '0;
          sample_valid[slot][lane] = 0;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++)
        event_free.push_back(slot);
      for (int number = 0; number < 128; number++) begin
        set_known[number] = 0;
        set_fitted[number] = 0;
        for (int k = 0; k < 8; k++)
          set_coef[number][k] = '0;
      end
      reset_lanes_now();
      fit_count = 0;
      fit_tables_on = 0;
      fit_coef_on = 0;
      fit_failed = 0;
      fit_switch = 0;
      fit_shown = 0;
      decoder_on = 0;
      packet_open = 0;
      packet_header = '0;
      packet_length = 0;
      packet_error = 0;
      packet_last = 0;
      select_seen = 0;
      select_end = 0;
      capture_requests = 0;
      capture_header = '0;
      capture_end = 0;
      adapt_requests = 0;
      reports_optional = 0;
      reports_lost = 0;
      reset_waiting = 0;
      reset_fall = 0;
      reset_release = -1;
      reset_lowest = 0;
      reset_highest = 0;
      reset_expected = -1;
      reset_first = -1;
      reset_blind = 0;
      judged_cycle = -1;
      verified = 0;
      failures = 0;
      full_checks = 0;
      last_cycle = -1;
    endfunction

    function void fail(string text);
      failures++;
      if (failures <= failures_shown)
        $display("BENCH FAIL %s", text);
    endfunction

    // LANE STATE
    function void reset_lanes_now();
      reset_lanes_active();
      reset_shadows();
    endfunction

    function void reset_shadows();
      shadow_fitted = 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int tap = 0; tap < TAPS; tap++)
          for (int entry = 0; entry < 16; entry++) begin
            table_shadow[lane][tap][entry] = (tap == 0) ? UNITY : 24'h0;
            shadow_known[lane][tap][entry] = 1;
          end
    endfunction

    function int new_event(int cycle, byte kind);
      int slot;
      if (event_free.size() == 0) begin
        fail($sformatf("cycle %0d: bench has too many pending applies", cycle));
        return -1;
      end
      slot = event_free.pop_front();
      event_cycle[slot] = cycle;
      event_kind[slot] = kind;
      event_order.push_back(slot);
      return slot;
    endfunction

    function void apply_events(int sample);
      int index = 0;
      while (index < event_order.size()) begin
        int slot = event_order[index];
        if (event_cycle[slot] > sample) begin
          index++;
          continue;
        end
        case (event_kind[slot])
          APPLY_TABLES, FIT_TABLES: begin
            fit_tables_on = event_kind[slot] == FIT_TABLES;
            fit_switch = 0;
          end
          APPLY_COUPLING:
            fit_coef_on = event_fitted[slot];
          LANE_RESET: begin
            fit_tables_on = 0;
            fit_coef_on = 0;
          end
          default: ;
        endcase
        for (int lane = 0; lane < LANES; lane++) begin
          case (event_kind[slot])
            APPLY_TABLES:
              for (int tap = 0; tap < TAPS; tap++)
                for (int entry = 0; entry < 16; entry++) begin
                  table_active[lane][tap][entry] = event_table[slot][lane][tap][entry];
                  table_known[lane][tap][entry] = event_table_known[slot][lane][tap][entry];
                end
            APPLY_COUPLING:
              for (int side = 0; side < 2; side++) begin
                coef_active[lane][side] = event_coef[slot][lane][side];
                coef_known[lane][side] = event_coef_known[slot][lane][side];
              end
            default: ;
          endcase
        end
        if (event_kind[slot] == LANE_RESET)
          reset_lanes_active();
        if (event_kind[slot] inside {FIT_TABLES, APPLY_COUPLING})
          install_candidate(first_candidate());
        event_order.delete(index);
        event_free.push_back(slot);
      end
    endfunction

    function void reset_lanes_active();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int tap = 0; tap < TAPS; tap++)
          for (int entry = 0; entry < 16; entry++) begin
            table_active[lane][tap][entry] = (tap == 0) ? UNITY : 24'h0;
            table_known[lane][tap][entry] = 1;
          end
        for (int side = 0; side < 2; side++) begin
          coef_active[lane][side] = '0;
          coef_known[lane][side] = 1;
        end
      end
    endfunction

    // A frame's table words may have reached the shadows.
    function void shadows_unknown();
      for (int lane = 0; lane < LANES; lane++)
        for (int tap = 0; tap < TAPS; tap++)
          for (int entry = 0; entry < 16; entry++)
            shadow_known[lane][tap][entry] = 0;
    endfunction

    function void set_unknown(int number);
      set_known[number] = 0;
      set_fitted[number] = 0;
    endfunction

    // FITTED FRAMES
    function void clear_candidates();
      fit_count = 0;
      fit_failed = 0;
    endfunction

    // Returns 0 when the candidate's images equal an earlier one's.
    function bit add_candidate(hawfinch_engine_model engine, int offset);
      if (fit_count == CANDIDATES) begin
        fail("bench has too many fit candidates");
        return 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int tap = 0; tap < TAPS; tap++)
          for (int entry = 0; entry < 16; entry++)
            fit_table[fit_count][lane][tap][entry] = engine.table_entry(lane, tap, entry);
        for (int side = 0; side < 2; side++)
          fit_coef[fit_count][lane][side] = engine.set_word(2 * lane + side);
      end
      for (int other = 0; other < fit_count; other++)
        if (fit_table[other] == fit_table[fit_count] && fit_coef[other] == fit_coef[fit_count])
          return 0;
      fit_live[fit_count] = 1;
      fit_offset[fit_count] = offset;
      fit_count++;
      return 1;
    endfunction

    // From a fit's end until its frame is applied, every output must come from the tables in
    // use or, from one sample on, from a candidate's. The shadows take the frame's words.
    function void frame_coming();
      fit_switch = 1;
      shadows_unknown();
    endfunction

    // A frame discarded at its pair write leaves all of its table words in the shadows, so the
    // next APPLY_TABLES puts the candidates' tables in use.
    function void shadows_from_fit();
      shadows_unknown();
      shadow_fitted = 1;
    endfunction

    // The frame was applied before its status word came, so samples from 'first' on use it.
    function void frame_applied(int first, int number);
      void'(new_event(first, FIT_TABLES));
      set_known[number] = 1;
      set_fitted[number] = 1;
    endfunction

    function int first_candidate();
      for (int candidate = 0; candidate < fit_count; candidate++)
        if (fit_live[candidate])
          return candidate;
      return -1;
    endfunction

    function int candidates_left();
      int count = 0;
      for (int candidate = 0; candidate < fit_count; candidate++)
        count += fit_live[candidate];
      return count;
    endfunction

    function void install_candidate(int candidate);
      if (candidate < 0)
        return;
      for (int lane = 0; lane < LANES; lane++) begin
        if (fit_tables_on)
          for (int tap = 0; tap < TAPS; tap++)
            for (int entry = 0; entry < 16; entry++) begin
              table_active[lane][tap][entry] = fit_table[candidate][lane][tap][entry];
              table_known[lane][tap][entry] = 1;
            end
        if (fit_coef_on)
          for (int side = 0; side < 2; side++) begin
            coef_active[lane][side] = fit_coef[candidate][lane][side];
            coef_known[lane][side] = 1;
          end
      end
    endfunction

    function void sift_candidates(int cycle, int sample, logic [31:0] out_data [LANES], bit out_valid [LANES]);
      logic [31:0] data [LANES];
      logic [31:0] z [LANES];
      bit valid [LANES];
      bit known [LANES];
      int last = -1;
      for (int candidate = 0; candidate < fit_count; candidate++) begin
        if (!fit_live[candidate])
          continue;
        last = candidate;
        install_candidate(candidate);
        expected_outputs(sample, data, valid, known, z);
        for (int lane = 0; lane < LANES; lane++)
          if (known[lane] && (out_valid[lane] != valid[lane] || out_data[lane] != data[lane]))
            fit_live[candidate] = 0;
      end
      if (candidates_left() > 0) begin
        install_candidate(first_candidate());
        return;
      end
      fail($sformatf("cycle %0d: no fit of the %0d capture starts tried gives the tables and coefficients in use",
                     cycle, fit_count));
      fit_failed = 1;
      install_candidate(last);
    endfunction

    // Outputs and neighbour terms of a sample, if every path was predicted in full.
    function bit predicted(int sample, output logic [31:0] y [LANES], output logic [31:0] z [LANES]);
      int slot = sample % HISTORY;
      if (sample < 0 || predicted_sample[slot] != sample)
        return 0;
      y = predicted_y[slot];
      z = predicted_z[slot];
      return 1;
    endfunction

    // PACKET DECODER
    function void expect_report(logic [31:0] word, logic [31:0] mask, int cycle);
      report_word.push_back(word);
      report_mask.push_back(mask);
      report_optional.push_back(reports_optional);
      report_cycle.push_back(cycle);
    endfunction

    function void report_error(bit [3:0] kind, bit [3:0] opcode, int cycle);
      expect_report({EV_ERROR, kind, opcode, 20'h0}, 32'hfff0_0000, cycle);
    endfunction

    // A malformed header is reported when it arrives and its words are dropped; a gap ends the
    // drop quietly. A truncated WRITE_TABLE leaves the words that arrived in the shadow.
    function void decode(int cycle, logic [31:0] word, bit present);
      if (packet_open && cycle - packet_last > PAYLOAD_GAP) begin
        if (packet_error == 0) begin
          report_error(ERROR_TRUNCATED, packet_header[31:28], cycle);
          if (packet_header[31:28] == OP_WRITE_TABLE)
            write_table_words();
        end
        packet_open = 0;
      end
      if (!present)
        return;
      if (!packet_open) begin
        int length = payload_length(word[31:28]);
        packet_header = word;
        packet_length = word[27:24];
        packet_error = (length < 0) ? ERROR_OPCODE : (length != word[27:24]) ? ERROR_LENGTH : 0;
        packet_payload.delete();
        packet_open = 1;
        if (packet_error != 0)
          report_error(packet_error[3:0], word[31:28], cycle + 1);
      end else
        packet_payload.push_back(word);
      packet_last = cycle;
      if (packet_payload.size() < packet_length)
        return;
      packet_open = 0;
      if (packet_error == 0)
        execute(cycle + 1);
    endfunction

    function void write_table_words();
      int lane = packet_header[1:0];
      int tap = packet_header[3:2];
      int half = packet_header[4];
      shadow_fitted = 0;
      if (tap < TAPS)
        foreach (packet_payload[k]) begin
          table_shadow[lane][tap][8 * half + k] = packet_payload[k][23:0];
          shadow_known[lane][tap][8 * half + k] = 1;
        end
    endfunction

    function void execute(int finish);
      bit [3:0] opcode = packet_header[31:28];
      logic [23:0] arguments = packet_header[23:0];
      case (opcode)
        OP_WRITE_SET: begin
          for (int k = 0; k < 8; k++)
            set_coef[arguments[6:0]][k] = packet_payload[k];
          set_known[arguments[6:0]] = 1;
          set_fitted[arguments[6:0]] = 0;
        end
        OP_SELECT_SET: begin
          if (select_seen && finish - select_end < SELECT_SPACING) begin
            report_error(ERROR_BUSY, opcode, finish);
            return;
          end
          select_seen = 1;
          select_end = finish;
          select_set(arguments[6:0], finish - 1);
        end
        OP_WRITE_TABLE:
          write_table_words();
        OP_APPLY_TABLES: begin
          int slot = new_event(finish + 1, shadow_fitted ? FIT_TABLES : APPLY_TABLES);
          shadow_fitted = 0;
          if (slot >= 0)
            for (int lane = 0; lane < LANES; lane++)
              for (int tap = 0; tap < TAPS; tap++)
                for (int entry = 0; entry < 16; entry++) begin
                  event_table[slot][lane][tap][entry] = table_shadow[lane][tap][entry];
                  event_table_known[slot][lane][tap][entry] = shadow_known[lane][tap][entry];
                end
        end
        OP_CAPTURE: begin
          capture_requests++;
          capture_header = packet_header;
          capture_end = finish;
        end
        OP_ADAPT:
          adapt_requests++;
        default: ;
      endcase
      expect_report({EV_ACCEPTED, opcode, arguments}, 32'hffff_ffff, finish);
    endfunction

    // The new set is used from the sample in the slot of the packet's last word.
    function void select_set(int number, int first);
      int slot = new_event(first, APPLY_COUPLING);
      if (slot < 0)
        return;
      event_fitted[slot] = set_fitted[number];
      for (int lane = 0; lane < LANES; lane++)
        for (int side = 0; side < 2; side++) begin
          event_coef[slot][lane][side] = set_coef[number][2 * lane + side];
          event_coef_known[slot][lane][side] = set_known[number];
        end
    endfunction

    // REPORTS
    // A report that matches a later entry shows the earlier ones lost; those that were not
    // optional fail.
    function void report_arrived(logic [31:0] word, int cycle);
      int found = -1;
      foreach (report_word[index])
        if (found < 0 && (word & report_mask[index]) == (report_word[index] & report_mask[index]))
          found = index;
      if (found < 0) begin
        fail($sformatf("cycle %0d: status report %08h matches no packet still to be reported", cycle, word));
        return;
      end
      for (int index = 0; index < found; index++)
        if (report_optional[index])
          reports_lost++;
        else
          fail($sformatf("cycle %0d: status report %08h of the packet that ended in cycle %0d was skipped (next came %08h)",
                         cycle, report_word[index], report_cycle[index], word));
      repeat (found + 1) begin
        void'(report_word.pop_front());
        void'(report_mask.pop_front());
        void'(report_optional.pop_front());
        void'(report_cycle.pop_front());
      end
    endfunction

    function int reports_outstanding();
      int count = 0;
      foreach (report_optional[index])
        if (!report_optional[index])
          count++;
      return count;
    endfunction

    function void optional_reports_lost();
      for (int index = report_word.size() - 1; index >= 0; index--)
        if (report_optional[index]) begin
          reports_lost++;
          report_word.delete(index);
          report_mask.delete(index);
          report_optional.delete(index);
          report_cycle.delete(index);
        end
    endfunction

    function void reports_lost_from(int cycle);
      foreach (report_cycle[index])
        if (report_cycle[index] >= cycle)
          report_optional[index] = 1;
    endfunction

    function void check_reports_done(int cycle);
      foreach (report_word[index])
        if (report_optional[index])
          reports_lost++;
        else
          fail($sformatf("cycle %0d: status report %08h of the packet that ended in cycle %0d never came",
                         cycle, report_word[index], report_cycle[index]));
      report_word.delete();
      report_mask.delete();
      report_optional.delete();
      report_cycle.delete();
    endfunction

    // SAMPLE RESET
    // Called for the cycle in which rst_n falls. The outputs are then judged idle, after
    // RESET_ENTRY cycles for the synchronizers, until the first valid output shows where the sample domain
    // left reset. With both resets the lane clock stops, so outputs are not judged until 20
    // cycles after the release.
    function void begin_reset(int fall, bit blind);
      // A reset that starts before the last one's first output closes that one at the first
      // sample that the bench counted for it.
      if (reset_waiting && reset_from.size() > 0) begin
        if (reset_expected >= 0 && reset_expected < fall)
          reset_until[reset_until.size() - 1] = reset_expected;
        else if (reset_expected < 0)
          fail($sformatf("cycle %0d: bench started a reset before the first sample of the last one was known", fall));
      end
      // An apply that the bench schedules must keep clear of a reset, since the reset may meet it
      // in the decoder. A frame's apply that its status word has reported already happened, in
      // the cycle of that word or before, so it stands ahead of the reset in the model's order
      // too, however close; one reported at or after the fall would not.
      if (event_order.size() > 0)
        foreach (event_order[index])
          if (event_kind[event_order[index]] == FIT_TABLES ? event_cycle[event_order[index]] >= fall
                                                           : event_cycle[event_order[index]] >= fall - 4)
            fail($sformatf("cycle %0d: bench put an apply in cycle %0d too close to a reset",
                           fall, event_cycle[event_order[index]]));
      void'(new_event(fall, LANE_RESET));
      reset_shadows();
      decoder_on = 0;
      packet_open = 0;
      select_seen = 0;
      reports_lost_from(fall - 40);
      reset_waiting = 1;
      reset_fall = fall;
      reset_release = -1;
      reset_expected = -1;
      reset_first = -1;
      reset_blind = blind;
      while (reset_from.size() > 0 && reset_until[0] < fall - HISTORY) begin
        void'(reset_from.pop_front());
        void'(reset_until.pop_front());
      end
      reset_from.push_back(fall - 1);
      reset_until.push_back(1 << 30);
    endfunction

    // The release cycle is the first bench cycle after rst_n rose. The first cycle whose
    // input is taken must lie in [release + lowest, release + highest], or equal 'expected'.
    function void release_reset(int release_cycle, int lowest, int highest, int expected);
      reset_release = release_cycle;
      reset_lowest = lowest;
      reset_highest = highest;
      reset_expected = expected;
    endfunction

    function bit in_reset(int sample);
      foreach (reset_from[index])
        if (sample >= reset_from[index] && sample < reset_until[index])
          return 1;
      return 0;
    endfunction

    function void skip_outputs(int from, int last);
      skip_from.push_back(from);
      skip_until.push_back(last);
    endfunction

    function bit skipped(int cycle);
      foreach (skip_from[index])
        if (cycle >= skip_from[index] && cycle < skip_until[index])
          return 1;
      return 0;
    endfunction

    // RECORD AND JUDGE
    function void record(int cycle, logic [31:0] data [LANES], bit valid [LANES], bit cfg,
                         bit mute, bit void_sample);
      int slot = cycle % HISTORY;
      bit config_word = valid[0] && cfg;
      recorded[slot] = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        sample_data[slot][lane] = data[lane];
        sample_valid[slot][lane] = valid[lane] && !(lane == 0 && cfg);
      end
      sample_void[slot] = void_sample;
      mute_port[slot] = mute;
      last_cycle = cycle;
      if (!decoder_on && reset_waiting && reset_expected >= 0 && cycle >= reset_expected)
        decoder_on = 1;
      if (decoder_on)
        decode(cycle, data[0], config_word);
    endfunction

    function bit have(int sample);
      return sample >= 0 && recorded[sample % HISTORY] == sample;
    endfunction

    function logic [31:0] taken(int sample, int lane, output bit valid);
      valid = have(sample) && sample_valid[sample % HISTORY][lane] && !in_reset(sample);
      return valid ? sample_data[sample % HISTORY][lane] : 32'h0;
    endfunction

    // Mute is synchronized into the lane clock, and the bench moves the port half a cycle before
    // the cycle in which it is recorded, so the first muted output follows the recorded change
    // by two to seven cycles. Outputs inside that window may be either muted or not.
    function byte mute_rule(int cycle);
      int high = 0;
      int low = 0;
      for (int back = 2; back <= 7; back++) begin
        if (!have(cycle - back))
          continue;
        if (mute_port[(cycle - back) % HISTORY])
          high++;
        else
          low++;
      end
      if (high > 0 && low == 0)
        return RULE_IDLE;
      if (high > 0)
        return RULE_EITHER;
      return RULE_NORMAL;
    endfunction

    function void expected_outputs(int sample, output logic [31:0] data [LANES],
                                   output bit valid [LANES], output bit known [LANES],
                                   output logic [31:0] z [LANES]);
      logic [31:0] taps [TAPS][LANES];
      bit present [TAPS][LANES];
      for (int lane = 0; lane < LANES; lane++)
        for (int tap = 0; tap < TAPS; tap++)
          taps[tap][lane] = taken(sample - tap, lane, present[tap][lane]);
      outputs_of(taps, present, data, valid, known, z);
    endfunction

    // The outputs of one lane cycle from the samples in its taps, newest first.
    function void outputs_of(logic [31:0] taps [TAPS][LANES], bit taken_valid [TAPS][LANES],
                             output logic [31:0] data [LANES], output bit valid [LANES],
                             output bit known [LANES], output logic [31:0] z [LANES]);
      bit z_known [LANES];
      longint tap_real [LANES];
      longint tap_imag [LANES];
      bit tap_known [LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        bit present;
        logic [31:0] x;
        longint re;
        longint im;
        int index;
        tap_real[lane] = 0;
        tap_imag[lane] = 0;
        tap_known[lane] = 1;
        for (int tap = 0; tap < TAPS; tap++) begin
          x = taps[tap][lane];
          present = taken_valid[tap][lane];
          if (tap == 0)
            valid[lane] = present;
          index = table_index(x);
          tap_term(table_active[lane][tap][index], x, re, im);
          if (!table_known[lane][tap][index] && present)
            tap_known[lane] = 0;
          if (tap == 0) begin
            z[lane] = {saturate16(round_shift(re, 10)), saturate16(round_shift(im, 10))};
            z_known[lane] = table_known[lane][0][index] || !present;
          end
          tap_real[lane] += re <<< 5;
          tap_imag[lane] += im <<< 5;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int left = (lane + LANES - 1) % LANES;
        int right = (lane + 1) % LANES;
        longint re;
        longint im;
        longint sum_real = tap_real[lane];
        longint sum_imag = tap_imag[lane];
        coupling_term(coef_active[lane][0], z[left], re, im);
        sum_real += re;
        sum_imag += im;
        coupling_term(coef_active[lane][1], z[right], re, im);
        sum_real += re;
        sum_imag += im;
        known[lane] = tap_known[lane] && z_known[left] && z_known[right]
                      && (coef_known[lane][0] || z[left] == 0)
                      && (coef_known[lane][1] || z[right] == 0);
        known[lane] |= !valid[lane];
        data[lane] = valid[lane] ? {saturate16(round_shift(sum_real, 15)),
                                    saturate16(round_shift(sum_imag, 15))} : 32'h0;
      end
    endfunction

    function void check(int cycle, logic [31:0] out_data [LANES], bit out_valid [LANES]);
      int sample = cycle - LATENCY;
      logic [31:0] data [LANES];
      logic [31:0] z [LANES];
      bit valid [LANES];
      bit known [LANES];
      bit all_known = 1;
      byte rule;
      bit any_valid = 0;

      judged_cycle = cycle;
      verified = 0;
      apply_events(sample);
      for (int lane = 0; lane < LANES; lane++)
        any_valid |= out_valid[lane];

      // reset episode
      if (reset_waiting && cycle >= reset_fall) begin
        if (cycle < reset_fall + RESET_ENTRY)
          return;
        if (reset_blind && (reset_release < 0 || cycle < reset_release + 20))
          return;
        if (!any_valid) begin
          for (int lane = 0; lane < LANES; lane++)
            if (out_data[lane] != 0)
              fail($sformatf("cycle %0d path %0d: dac data %08h with valid low in reset",
                             cycle, lane, out_data[lane]));
          return;
        end
        reset_first = sample;
        reset_waiting = 0;
        reset_until[reset_until.size() - 1] = sample;
        if (reset_release < 0)
          fail($sformatf("cycle %0d: dac valid high while rst_n is still low", cycle));
        else if (reset_expected >= 0 && sample != reset_expected)
          fail($sformatf("cycle %0d: first sample taken after reset was presented in cycle %0d, expected %0d",
                         cycle, sample, reset_expected));
        else if (reset_expected < 0 && (sample < reset_release + reset_lowest
                                        || sample > reset_release + reset_highest))
          fail($sformatf("cycle %0d: first sample taken after reset was presented %0d cycles after the release, expected %0d to %0d",
                         cycle, sample - reset_release, reset_lowest, reset_highest));
        decoder_on = 1;
      end

      if (skipped(cycle) || !have(sample))
        return;
      for (int tap = 0; tap < TAPS; tap++)
        if (!have(sample - tap) || sample_void[(sample - tap) % HISTORY])
          return;

      rule = mute_rule(cycle);
      if (fit_switch && !fit_tables_on && rule == RULE_NORMAL) begin
        expected_outputs(sample, data, valid, known, z);
        for (int lane = 0; lane < LANES; lane++)
          if (out_valid[lane] != valid[lane] || (known[lane] && out_data[lane] != data[lane]))
            fit_tables_on = 1;
        if (fit_tables_on) begin
          fit_shown = 1;
          fit_switch = 0;
          install_candidate(first_candidate());
        end
      end
      if ((fit_tables_on || fit_coef_on) && !fit_failed && rule == RULE_NORMAL)
        sift_candidates(cycle, sample, out_data, out_valid);
      expected_outputs(sample, data, valid, known, z);
      foreach (known[lane])
        all_known &= known[lane];
      if (all_known && rule == RULE_NORMAL) begin
        predicted_sample[sample % HISTORY] = sample;
        predicted_y[sample % HISTORY] = data;
        predicted_z[sample % HISTORY] = z;
      end
      verified = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        bit idle_ok = !out_valid[lane] && out_data[lane] == 0;
        bit sample_ok = out_valid[lane] == valid[lane] && (!known[lane] || out_data[lane] == data[lane]);
        verified &= sample_ok && valid[lane] && known[lane];
        case (rule)
          RULE_IDLE:
            if (!idle_ok)
              fail($sformatf("cycle %0d path %0d: muted, expected valid 0 data 00000000, actual valid %0d data %08h",
                             cycle, lane, out_valid[lane], out_data[lane]));
          RULE_EITHER:
            if (!idle_ok && !sample_ok)
              fail($sformatf("cycle %0d path %0d: mute edge, expected idle or valid %0d data %08h, actual valid %0d data %08h",
                             cycle, lane, valid[lane], data[lane], out_valid[lane], out_data[lane]));
          default:
            if (!sample_ok)
              fail($sformatf("cycle %0d path %0d (input cycle %0d): expected valid %0d data %08h%0s, actual valid %0d data %08h",
                             cycle, lane, sample, valid[lane], data[lane], known[lane] ? "" : " (data not known)",
                             out_valid[lane], out_data[lane]));
            else if (known[lane] && valid[lane])
              full_checks++;
        endcase
      end
    endfunction

    // True when the outputs of 'cycle' were judged in full on every path with a valid input.
    function bit judged_normal(int cycle);
      int sample = cycle - LATENCY;
      if (reset_waiting || skipped(cycle) || !have(sample) || mute_rule(cycle) != RULE_NORMAL)
        return 0;
      for (int tap = 0; tap < TAPS; tap++)
        if (!have(sample - tap) || sample_void[(sample - tap) % HISTORY])
          return 0;
      return 1;
    endfunction

  endclass

endpackage
