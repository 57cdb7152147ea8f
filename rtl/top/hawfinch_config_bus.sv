// Priority on the four lane configuration buses.
module hawfinch_config_bus (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       couple_write,
  input  logic [3:0][7:0]  couple_address,
  input  logic [3:0][31:0] couple_data,

  input  logic             table_valid,
  input  logic [1:0]       table_lane,
  input  logic [7:0]       table_address,
  input  logic [31:0]      table_data,
  output logic             table_ready,

  input  logic             update_valid,
  input  logic [1:0]       update_lane,
  input  logic [7:0]       update_address,
  input  logic [31:0]      update_data,
  output logic             update_ready,

  output logic [3:0]       lane_write,
  output logic [3:0][7:0]  lane_address,
  output logic [3:0][31:0] lane_data
);

  logic [3:0] table_grant;
  logic [3:0] update_grant;

  // GRANTS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      table_grant[lane] = table_valid && (table_lane == lane[1:0]) && !couple_write[lane];
      update_grant[lane] = update_valid && (update_lane == lane[1:0]) && !couple_write[lane] && !table_grant[lane];
    end
  end

  assign table_ready = |table_grant;
  assign update_ready = |update_grant;

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_write <= 4'b0000;
    end else begin
      lane_write <= couple_write | table_grant | update_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (couple_write[lane]) begin
        lane_address[lane] <= couple_address[lane];
        lane_data[lane] <= couple_data[lane];
      end else if (table_grant[lane]) begin
        lane_address[lane] <= table_address;
        lane_data[lane] <= table_data;
      end else if (update_grant[lane]) begin
        lane_address[lane] <= update_address;
        lane_data[lane] <= update_data;
      end
    end
  end

endmodule
