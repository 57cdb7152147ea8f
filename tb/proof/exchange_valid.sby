[options]
mode prove
depth 10

[engines]
abc pdr

[script]
read_slang hawfinch_pkg.sv hawfinch_round_saturate.sv hawfinch_complex_multiply.sv hawfinch_lane_index.sv hawfinch_lane_tables.sv hawfinch_lane_tap_sum.sv hawfinch_lane_coupling.sv hawfinch_lane_sum.sv hawfinch_lane.sv hawfinch_exchange.sv exchange_valid.sv --top exchange_valid
prep -top exchange_valid

[files]
rtl/common/hawfinch_pkg.sv
rtl/lane/hawfinch_round_saturate.sv
rtl/lane/hawfinch_complex_multiply.sv
rtl/lane/hawfinch_lane_index.sv
rtl/lane/hawfinch_lane_tables.sv
rtl/lane/hawfinch_lane_tap_sum.sv
rtl/lane/hawfinch_lane_coupling.sv
rtl/lane/hawfinch_lane_sum.sv
rtl/lane/hawfinch_lane.sv
rtl/top/hawfinch_exchange.sv
tb/proof/exchange_valid.sv
