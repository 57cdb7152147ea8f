// Shadow and active gain tables, read into stage 4.
module hawfinch_lane_tables
  import hawfinch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_write,
  input  logic [7:0]         cfg_addr,
  input  logic [23:0]        cfg_data,
  input  logic               cfg_apply_tables,
  input  logic [3:0]         index [MEM_TAPS],    // stage 3
  output logic signed [11:0] entry_i [MEM_TAPS],  // stage 4
  output logic signed [11:0] entry_q [MEM_TAPS]
);

  localparam logic [23:0] UNITY = 24'h400_000;  // I = 1.0, Q = 0

  for (genvar tap = 0; tap < MEM_TAPS; tap++) begin : g_tap
    localparam logic [23:0] RESET_WORD = (tap == 0) ? UNITY : 24'h0;

    logic [23:0] active_words [16];

    // STORAGE
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      logic        write;
      logic [23:0] shadow;
      logic [23:0] active;

      assign write = cfg_write && cfg_addr == 8'(16 * tap + entry);

      // The copy reads the shadow before a write in the same cycle lands.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          shadow <= RESET_WORD;
          active <= RESET_WORD;
        end else begin
          if (cfg_apply_tables)
            active <= shadow;
          if (write)
            shadow <= cfg_data;
        end
      end

      assign active_words[entry] = active;
    end

    // READ
    logic [23:0] word;

    assign word = active_words[index[tap]];

    always_ff @(posedge clk) begin
      entry_i[tap] <= word[23:12];
      entry_q[tap] <= word[11:0];
    end
  end

endmodule
