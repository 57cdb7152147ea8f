// Behavioural model of the 256x32 single-port SRAM macro.
module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] array [0:255];

  // A write cycle returns the old word on rd_out.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= array[addr_in];
      if (we_in) begin
        array[addr_in] <= wd_in;
      end
    end
  end

endmodule
