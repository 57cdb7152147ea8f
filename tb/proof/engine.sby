[tasks]
engine
alpha
mac

[options]
mode prove
engine: depth 6
alpha: depth 6

[engines]
engine: smtbmc z3
alpha: smtbmc z3
mac: abc pdr

[script]
engine: read_slang hawfinch_pkg.sv engine_boxes.sv hawfinch_loader.sv hawfinch_engine.sv engine_clear.sv --top hawfinch_engine
engine: prep -flatten -top hawfinch_engine
engine: setundef -undriven -anyseq
alpha: read_slang hawfinch_pkg.sv engine_boxes.sv hawfinch_loader.sv hawfinch_engine.sv engine_alpha.sv --top hawfinch_engine
alpha: prep -flatten -top hawfinch_engine
alpha: setundef -undriven -anyseq
mac: read_slang hawfinch_engine_mac.sv mac_zero.sv --top mac_zero
mac: prep -top mac_zero

[files]
rtl/common/hawfinch_pkg.sv
tb/proof/engine_boxes.sv
rtl/top/hawfinch_engine_mac.sv
rtl/top/hawfinch_loader.sv
rtl/top/hawfinch_engine.sv
tb/proof/engine_clear.sv
tb/proof/mac_zero.sv
tb/proof/engine_alpha.sv
