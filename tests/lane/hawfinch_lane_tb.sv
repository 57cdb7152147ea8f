module hawfinch_lane_tb;
  import hawfinch_pkg::*;

  localparam int CYCLES = 900;
  localparam int FIRST_CHECK = 16;

  // STIMULUS RECORD
  typedef struct {
    logic [31:0] in_data;
    logic        in_valid;
    logic        rst_n;
    logic [31:0] left_data;
    logic        left_valid;
    logic [31:0] right_data;
    logic        right_valid;
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_data;
    logic        apply_tables;
    logic        apply_coupling;
    logic        mute;
  } stimulus_t;

  typedef struct {
    logic [23:0] table_word [MEM_TAPS][16];
    logic [31:0] coefficient [2];
  } config_t;

  stimulus_t stimulus [CYCLES];
  config_t   active_during [CYCLES];  // active copies as seen during each cycle

  // DEVICE UNDER TEST
  logic        clk = 1'b0;
  logic        rst_n;
  logic [31:0] in_data;
  logic        in_valid;
  logic [31:0] out_data;
  logic        out_valid;
  logic [31:0] nbr_data;
  logic        nbr_valid;
  logic [31:0] left_data;
  logic        left_valid;
  logic [31:0] right_data;
  logic        right_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_apply_tables;
  logic        cfg_apply_coupling;
  logic        mute;
  logic [3:0]  scan_out;

  hawfinch_lane dut (
    .clk,
    .rst_n,
    .in_data,
    .in_valid,
    .out_data,
    .out_valid,
    .nbr_data,
    .nbr_valid,
    .left_data,
    .left_valid,
    .right_data,
    .right_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_data,
    .cfg_apply_tables,
    .cfg_apply_coupling,
    .mute,
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out
  );

  always #5 clk = ~clk;

  // REFERENCE ARITHMETIC
  function automatic longint signed_part(logic [31:0] word, int low, int width);
    longint value = (word >> low) & ((64'd1 << width) - 1);
    if (value >= (64'sd1 << (width - 1)))
      value -= 64'sd1 << width;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (64'sd1 << (shift - 1))) >>> shift;
  endfunction

  function automatic logic [15:0] saturate(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic int table_index(logic [31:0] sample);
    longint i = signed_part(sample, 16, 16);
    longint q = signed_part(sample, 0, 16);
    longint power = i * i + q * q;
    if (power >= 64'sd1 << 30)
      return 15;
    return int'((power >> 26) & 15);
  endfunction

  function automatic logic accepted(int n);
    return n >= 0 && stimulus[n].rst_n && stimulus[n].in_valid;
  endfunction

  function automatic logic [31:0] lane_input(int n);
    return accepted(n) ? stimulus[n].in_data : 32'h0;
  endfunction

  function automatic void tap_term(int cycle, int tap, logic [31:0] sample, output longint term_i, output longint term_q);
    logic [23:0] word = active_during[cycle].table_word[tap][table_index(sample)];
    longint gain_i = signed_part(32'(word), 12, 12);
    longint gain_q = signed_part(32'(word), 0, 12);
    longint sample_i = signed_part(sample, 16, 16);
    longint sample_q = signed_part(sample, 0, 16);
    term_i = gain_i * sample_i - gain_q * sample_q;
    term_q = gain_i * sample_q + gain_q * sample_i;
  endfunction

  function automatic logic [31:0] expected_z(int n);
    longint term_i;
    longint term_q;
    tap_term(n + 3, 0, lane_input(n), term_i, term_q);
    return {saturate(round_shift(term_i, 10)), saturate(round_shift(term_q, 10))};
  endfunction

  function automatic logic [31:0] expected_y(int n);
    longint total_i = 0;
    longint total_q = 0;
    for (int tap = 0; tap < MEM_TAPS; tap++) begin
      longint term_i;
      longint term_q;
      tap_term(n + 3, tap, lane_input(n - tap), term_i, term_q);
      total_i += term_i * 32;
      total_q += term_q * 32;
    end
    for (int side = 0; side < 2; side++) begin
      stimulus_t neighbour = stimulus[n + 8];
      logic [31:0] z = side == 0 ? (neighbour.left_valid ? neighbour.left_data : 32'h0)
                                 : (neighbour.right_valid ? neighbour.right_data : 32'h0);
      logic [31:0] c = active_during[n + 9].coefficient[side];
      total_i += signed_part(c, 16, 16) * signed_part(z, 16, 16) - signed_part(c, 0, 16) * signed_part(z, 0, 16);
      total_q += signed_part(c, 16, 16) * signed_part(z, 0, 16) + signed_part(c, 0, 16) * signed_part(z, 16, 16);
    end
    return {saturate(round_shift(total_i, 15)), saturate(round_shift(total_q, 15))};
  endfunction

  // RANDOM TRAFFIC
  function automatic logic [15:0] random_part(int scale);
    int pick = $urandom_range(9);
    if (pick == 0)
      return 16'h8000;
    if (pick == 1)
      return 16'h7fff;
    return 16'($signed(16'($urandom)) >>> (3 * scale));
  endfunction

  function automatic stimulus_t random_stimulus(int cycle);
    stimulus_t s;
    int scale = $urandom_range(3);
    int kind = $urandom_range(7);
    s.rst_n = !(cycle < 20 || (cycle >= 400 && cycle < 416));
    s.in_valid = $urandom_range(99) < 85;
    s.in_data = {random_part(scale), random_part(scale)};
    s.left_valid = $urandom_range(99) < 85;
    s.left_data = $urandom;
    s.right_valid = $urandom_range(99) < 85;
    s.right_data = $urandom;
    s.cfg_write = $urandom_range(99) < 35;
    s.cfg_addr = kind < 4 ? 8'($urandom_range(8'h2f)) : kind == 4 ? 8'h40 : kind == 5 ? 8'h41 : kind == 6 ? 8'($urandom_range(8'h3f, 8'h30)) : 8'($urandom);
    s.cfg_data = $urandom;
    if ($urandom_range(2) == 0)
      s.cfg_data[23:0] = {12'($urandom_range(12'h5ff, 12'h300)), 12'($signed(8'($urandom)))};
    s.apply_tables = $urandom_range(99) < 6;
    s.apply_coupling = $urandom_range(99) < 6;
    s.mute = (cycle % 97) >= 90;
    return s;
  endfunction

  // CONFIGURATION MODEL
  config_t shadow;
  config_t active;

  task automatic update_configuration(stimulus_t s);
    if (!s.rst_n) begin
      for (int tap = 0; tap < MEM_TAPS; tap++)
        for (int entry = 0; entry < 16; entry++) begin
          shadow.table_word[tap][entry] = tap == 0 ? 24'h400000 : 24'h0;
          active.table_word[tap][entry] = tap == 0 ? 24'h400000 : 24'h0;
        end
      shadow.coefficient = '{32'h0, 32'h0};
      active.coefficient = '{32'h0, 32'h0};
      return;
    end
    if (s.apply_tables)
      active.table_word = shadow.table_word;
    if (s.apply_coupling)
      active.coefficient = shadow.coefficient;
    if (s.cfg_write && s.cfg_addr < 8'(16 * MEM_TAPS) && s.cfg_addr < 8'h30)
      shadow.table_word[s.cfg_addr[5:4]][s.cfg_addr[3:0]] = s.cfg_data[23:0];
    if (s.cfg_write && s.cfg_addr == 8'h40)
      shadow.coefficient[0] = s.cfg_data;
    if (s.cfg_write && s.cfg_addr == 8'h41)
      shadow.coefficient[1] = s.cfg_data;
  endtask

  // RUN
  int passed = 0;
  int failed = 0;
  int valid_outputs = 0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      stimulus[cycle] = random_stimulus(cycle);
      active_during[cycle] = active;
      update_configuration(stimulus[cycle]);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      automatic stimulus_t s = stimulus[cycle];
      rst_n = s.rst_n;
      in_data = s.in_data;
      in_valid = s.in_valid;
      left_data = s.left_data;
      left_valid = s.left_valid;
      right_data = s.right_data;
      right_valid = s.right_valid;
      cfg_write = s.cfg_write;
      cfg_addr = s.cfg_addr;
      cfg_data = s.cfg_data;
      cfg_apply_tables = s.apply_tables;
      cfg_apply_coupling = s.apply_coupling;
      mute = s.mute;
      #1;
      if (cycle >= FIRST_CHECK && cycle + 14 < CYCLES) begin
        automatic int n = cycle - 14;
        automatic logic want_valid = stimulus[cycle - 1].rst_n && !stimulus[cycle - 1].mute && accepted(n);
        automatic logic [31:0] want_data = want_valid ? expected_y(n) : 32'h0;
        automatic logic [31:0] want_z = expected_z(cycle - 7);
        automatic logic want_z_valid = accepted(cycle - 7);
        valid_outputs += int'(want_valid);
        if (out_valid === want_valid && out_data === want_data && nbr_valid === want_z_valid
            && nbr_data === want_z && scan_out === 4'b0)
          passed++;
        else begin
          failed++;
          if (failed <= 10)
            $display("cycle %0d: out %b %h want %b %h, nbr %b %h want %b %h", cycle, out_valid, out_data,
                     want_valid, want_data, nbr_valid, nbr_data, want_z_valid, want_z);
        end
      end
      @(posedge clk);
      #1;
    end

    $display("%0d valid outputs among %0d checked cycles", valid_outputs, passed + failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("lane output differs from the reference");
    if (valid_outputs < CYCLES / 2)
      $error("only %0d valid outputs were checked", valid_outputs);
    $finish;
  end

endmodule
