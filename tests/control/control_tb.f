rtl/common/hawfinch_pkg.sv
rtl/memory/hawfinch_coupling_memory.sv
sim/macros/fakeram_256x128.v
rtl/top/hawfinch_table_buffer.sv
rtl/top/hawfinch_packet_decoder.sv
rtl/top/hawfinch_coupling_control.sv
rtl/top/hawfinch_config_bus.sv
rtl/top/hawfinch_report_mux.sv
tests/control/control_tb.sv
