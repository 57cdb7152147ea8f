[tasks]
engine
alpha
mac
held

[options]
mode prove
engine: depth 6
alpha: depth 6
held: depth 3

[engines]
engine: smtbmc z3
alpha: smtbmc z3
mac: abc pdr
held: smtbmc z3

[script]
engine: read_slang hawfinch_pkg.sv engine_boxes.sv hawfinch_loader.sv hawfinch_engine.sv engine_clear.sv --top hawfinch_engine
engine: prep -flatten -top hawfinch_engine
engine: setundef -undriven -anyseq
alpha: read_slang hawfinch_pkg.sv engine_boxes.sv hawfinch_loader.sv hawfinch_engine.sv engine_alpha.sv --top hawfinch_engine
alpha: prep -flatten -top hawfinch_engine
alpha: setundef -undriven -anyseq
mac: read_slang hawfinch_engine_mac.sv mac_zero.sv --top mac_zero
mac: prep -top mac_zero
held: exec -expect-return 0 -- sh engine_held.sh
held: read_slang hawfinch_pkg.sv engine_boxes.sv hawfinch_loader.sv hawfinch_engine.sv hawfinch_engine_held.sv --top hawfinch_engine --top hawfinch_engine_held --empty-blackboxes --no-implicit-memories
held: proc
held: opt_clean
held: setundef -zero hawfinch_engine hawfinch_engine_held
held: expose -dff -evert -shared hawfinch_engine hawfinch_engine_held
held: miter -equiv -flatten -make_outputs -make_outcmp hawfinch_engine hawfinch_engine_held engine_pair
held: tcl engine_pair.tcl
held: read_slang hawfinch_pkg.sv engine_miter.sv --top engine_miter
held: prep -flatten -top engine_miter
held: setundef -undriven -anyseq

[files]
rtl/common/hawfinch_pkg.sv
tb/proof/engine_boxes.sv
rtl/top/hawfinch_engine_mac.sv
rtl/top/hawfinch_loader.sv
rtl/top/hawfinch_engine.sv
tb/proof/engine_clear.sv
tb/proof/mac_zero.sv
tb/proof/engine_alpha.sv
tb/proof/engine_held.sh
tb/proof/engine_pair.tcl
tb/proof/engine_miter.sv
