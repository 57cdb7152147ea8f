// One lane and the link registers, the other lanes' neighbour outputs free.
module exchange_valid
  import hawfinch_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic [31:0]       in_data,
  input logic              in_valid,
  input logic              cfg_write,
  input logic [7:0]        cfg_addr,
  input logic [31:0]       cfg_data,
  input logic              cfg_apply_tables,
  input logic              cfg_apply_coupling,
  input logic              mute,
  input logic [3:1][31:0]  other_data,
  input logic [3:1]        other_valid
);

  logic [3:0][31:0] nbr_data;
  logic [3:0]       nbr_valid;
  logic [3:0][31:0] left_data;
  logic [3:0]       left_valid;
  logic [3:0][31:0] right_data;
  logic [3:0]       right_valid;
  logic [3:0][31:0] link_z;
  logic [31:0]      out_data;
  logic             out_valid;
  logic [3:0]       scan_out;

  hawfinch_lane u_lane (
    .clk,
    .rst_n,
    .in_data,
    .in_valid,
    .out_data,
    .out_valid,
    .nbr_data           (nbr_data[0]),
    .nbr_valid          (nbr_valid[0]),
    .left_data          (left_data[0]),
    .left_valid         (left_valid[0]),
    .right_data         (right_data[0]),
    .right_valid        (right_valid[0]),
    .cfg_write,
    .cfg_addr,
    .cfg_data,
    .cfg_apply_tables,
    .cfg_apply_coupling,
    .mute,
    .scan_en            (1'b0),
    .scan_in            (4'b0),
    .scan_out
  );

  assign nbr_data[3:1] = other_data;
  assign nbr_valid[3:1] = other_valid;

  hawfinch_exchange u_exchange (
    .clk,
    .nbr_data,
    .nbr_valid,
    .left_data,
    .left_valid,
    .right_data,
    .right_valid,
    .link_z
  );

  // NEIGHBOUR TERMS
  // From any start state, once seven clocks have flushed a lane's pipeline, its neighbour output
  // carries zero with its valid low; the other lanes are copies of this one, so that is assumed
  // of them and proved of it. Two clocks later every link input does the same. The lanes' valid gating of their
  // neighbour registers then never changes a sample.
  logic [3:0] age = 4'd0;

  always_ff @(posedge clk) begin
    if (age != 4'd9)
      age <= age + 4'd1;
  end

  always_comb begin
    if (age >= 4'd7)
      for (int lane = 1; lane < 4; lane++)
        assume (other_valid[lane] || other_data[lane] == 32'h0);
    if (age == 4'd9) begin
      assert (nbr_valid[0] || nbr_data[0] == 32'h0);
      for (int lane = 0; lane < 4; lane++) begin
        assert (left_valid[lane] || left_data[lane] == 32'h0);
        assert (right_valid[lane] || right_data[lane] == 32'h0);
      end
    end
  end

endmodule
