// Shadow and active coupling coefficients of the two neighbours.
module hawfinch_lane_coupling (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_write,
  input  logic [7:0]         cfg_addr,
  input  logic [31:0]        cfg_data,
  input  logic               cfg_apply_coupling,
  output logic signed [15:0] left_i,
  output logic signed [15:0] left_q,
  output logic signed [15:0] right_i,
  output logic signed [15:0] right_q
);

  localparam logic [7:0] LEFT_ADDRESS = 8'h40;
  localparam logic [7:0] RIGHT_ADDRESS = 8'h41;

  logic [31:0] shadow_left;
  logic [31:0] shadow_right;
  logic [31:0] active_left;
  logic [31:0] active_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_left <= '0;
      shadow_right <= '0;
      active_left <= '0;
      active_right <= '0;
    end else begin
      if (cfg_apply_coupling) begin
        active_left <= shadow_left;
        active_right <= shadow_right;
      end
      if (cfg_write && cfg_addr == LEFT_ADDRESS)
        shadow_left <= cfg_data;
      if (cfg_write && cfg_addr == RIGHT_ADDRESS)
        shadow_right <= cfg_data;
    end
  end

  assign left_i = active_left[31:16];
  assign left_q = active_left[15:0];
  assign right_i = active_right[31:16];
  assign right_q = active_right[15:0];

endmodule
