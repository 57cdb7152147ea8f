rtl/common/hawfinch_pkg.sv
rtl/memory/hawfinch_coupling_memory.sv
sim/macros/fakeram_256x128.v
rtl/top/hawfinch_update_receiver.sv
rtl/top/hawfinch_coupling_control.sv
rtl/top/hawfinch_config_bus.sv
tests/control/receiver_tb.sv
