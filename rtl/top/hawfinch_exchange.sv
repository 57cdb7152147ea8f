// Stage-8 link registers between ring neighbours.
module hawfinch_exchange (
  input  logic             clk,

  input  logic [3:0][31:0] nbr_data,
  input  logic [3:0]       nbr_valid,

  output logic [3:0][31:0] left_data,
  output logic [3:0]       left_valid,
  output logic [3:0][31:0] right_data,
  output logic [3:0]       right_valid,

  output logic [3:0][31:0] link_z
);

  // link_AB carries lane A's z to lane B. The links are not reset because the lanes
  // drive zeros during their own reset.
  logic [31:0] link_01_data;
  logic [31:0] link_10_data;
  logic [31:0] link_12_data;
  logic [31:0] link_21_data;
  logic [31:0] link_23_data;
  logic [31:0] link_32_data;
  logic [31:0] link_30_data;
  logic [31:0] link_03_data;
  logic        link_01_valid;
  logic        link_10_valid;
  logic        link_12_valid;
  logic        link_21_valid;
  logic        link_23_valid;
  logic        link_32_valid;
  logic        link_30_valid;
  logic        link_03_valid;

  always_ff @(posedge clk) begin
    link_01_data <= nbr_data[0];
    link_01_valid <= nbr_valid[0];
    link_10_data <= nbr_data[1];
    link_10_valid <= nbr_valid[1];
    link_12_data <= nbr_data[1];
    link_12_valid <= nbr_valid[1];
    link_21_data <= nbr_data[2];
    link_21_valid <= nbr_valid[2];
    link_23_data <= nbr_data[2];
    link_23_valid <= nbr_valid[2];
    link_32_data <= nbr_data[3];
    link_32_valid <= nbr_valid[3];
    link_30_data <= nbr_data[3];
    link_30_valid <= nbr_valid[3];
    link_03_data <= nbr_data[0];
    link_03_valid <= nbr_valid[0];
  end

  // LEFT INPUTS, FROM LANE I - 1
  assign left_data[0] = link_30_data;
  assign left_data[1] = link_01_data;
  assign left_data[2] = link_12_data;
  assign left_data[3] = link_23_data;
  assign left_valid = {link_23_valid, link_12_valid, link_01_valid, link_30_valid};

  // RIGHT INPUTS, FROM LANE I + 1
  assign right_data[0] = link_10_data;
  assign right_data[1] = link_21_data;
  assign right_data[2] = link_32_data;
  assign right_data[3] = link_03_data;
  assign right_valid = {link_03_valid, link_32_valid, link_21_valid, link_10_valid};

  // CAPTURE TAPS
  // Each tap is the copy whose register sits in the middle block.
  assign link_z[0] = link_03_data;
  assign link_z[1] = link_12_data;
  assign link_z[2] = link_21_data;
  assign link_z[3] = link_30_data;

endmodule
