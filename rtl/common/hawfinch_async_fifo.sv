// Two-clock FIFO with Gray-coded pointers.
module hawfinch_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_clear,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_clear,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  function automatic int address_bits(int entries);
    int bits;
    bits = 0;
    while ((1 << bits) < entries) begin
      bits++;
    end
    return bits;
  endfunction

  // DEPTH must be a power of two, 4 or more
  localparam int ADDR = address_bits(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR:0] wr_binary;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] wr_binary_next;
  logic [ADDR:0] rd_gray_at_wr;
  logic          rd_clear_at_wr;
  logic          wr_push;

  logic [ADDR:0] rd_binary;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_binary_next;
  logic [ADDR:0] wr_gray_at_rd;
  logic          wr_clear_at_rd;
  logic          rd_pop;

  // Each side holds while either clear is high, and resets its pointer only
  // once it sees the other side in clear too. A pointer that jumps to zero is
  // then never read by a running side.

  // WRITE SIDE
  hawfinch_sync #(.WIDTH(ADDR+2)) u_rd_pointer_sync (
    .clk (wr_clk),
    .d   ({rd_clear, rd_gray}),
    .q   ({rd_clear_at_wr, rd_gray_at_wr})
  );

  // Full when the pointers differ only in their two top bits.
  assign wr_ready       = !wr_clear && !rd_clear_at_wr && (wr_gray != {~rd_gray_at_wr[ADDR:ADDR-1], rd_gray_at_wr[ADDR-2:0]});
  assign wr_push        = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + (ADDR+1)'(wr_push);

  always_ff @(posedge wr_clk) begin
    if (wr_clear && rd_clear_at_wr) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_binary[ADDR-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  hawfinch_sync #(.WIDTH(ADDR+2)) u_wr_pointer_sync (
    .clk (rd_clk),
    .d   ({wr_clear, wr_gray}),
    .q   ({wr_clear_at_rd, wr_gray_at_rd})
  );

  assign rd_valid       = !rd_clear && !wr_clear_at_rd && (rd_gray != wr_gray_at_rd);
  assign rd_pop         = rd_valid && rd_ready;
  assign rd_binary_next = rd_binary + (ADDR+1)'(rd_pop);
  assign rd_data        = storage[rd_binary[ADDR-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear && wr_clear_at_rd) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
