[[mode]]
name = "func_a"
sdc = ["constraints/hawfinch/clocks.sdc", "constraints/hawfinch/environment.sdc", "constraints/hawfinch/crossings.sdc", "constraints/hawfinch/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/hawfinch/clocks.sdc", "constraints/hawfinch/environment.sdc", "constraints/hawfinch/crossings.sdc", "constraints/hawfinch/func_b.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/hawfinch/clocks.sdc", "constraints/hawfinch/environment.sdc", "constraints/hawfinch/crossings.sdc", "constraints/hawfinch/scan.sdc"]

# POWER
# The chip's grid above feeds the top's M9 straps at points every 25 um over
# the middle block, which holds the memories and the engine, and every 50 um
# over the lanes, on the straps nearest to that pitch (VSS at 3 + 12.5k um,
# VDD 2.6 um east of each), in rows at y 10 to 100 um, inside both nets'
# straps (VDD y 4.8 to 103.6 um, VSS 2.2 to 111.8 um).
[power]
sources.VDD = [["M9", 143.1, 10], ["M9", 143.1, 35], ["M9", 143.1, 60], ["M9", 143.1, 85], ["M9", 143.1, 100], ["M9", 168.1, 10], ["M9", 168.1, 35], ["M9", 168.1, 60], ["M9", 168.1, 85], ["M9", 168.1, 100], ["M9", 193.1, 10], ["M9", 193.1, 35], ["M9", 193.1, 60], ["M9", 193.1, 85], ["M9", 193.1, 100], ["M9", 218.1, 10], ["M9", 218.1, 35], ["M9", 218.1, 60], ["M9", 218.1, 85], ["M9", 218.1, 100], ["M9", 243.1, 10], ["M9", 243.1, 35], ["M9", 243.1, 60], ["M9", 243.1, 85], ["M9", 243.1, 100], ["M9", 268.1, 10], ["M9", 268.1, 35], ["M9", 268.1, 60], ["M9", 268.1, 85], ["M9", 268.1, 100], ["M9", 293.1, 10], ["M9", 293.1, 35], ["M9", 293.1, 60], ["M9", 293.1, 85], ["M9", 293.1, 100],
  ["M9", 5.6, 25], ["M9", 5.6, 75], ["M9", 55.6, 25], ["M9", 55.6, 75], ["M9", 105.6, 25], ["M9", 105.6, 75], ["M9", 343.1, 25], ["M9", 343.1, 75], ["M9", 393.1, 25], ["M9", 393.1, 75], ["M9", 443.1, 25], ["M9", 443.1, 75]]
sources.VSS = [["M9", 140.5, 10], ["M9", 140.5, 35], ["M9", 140.5, 60], ["M9", 140.5, 85], ["M9", 140.5, 100], ["M9", 165.5, 10], ["M9", 165.5, 35], ["M9", 165.5, 60], ["M9", 165.5, 85], ["M9", 165.5, 100], ["M9", 190.5, 10], ["M9", 190.5, 35], ["M9", 190.5, 60], ["M9", 190.5, 85], ["M9", 190.5, 100], ["M9", 215.5, 10], ["M9", 215.5, 35], ["M9", 215.5, 60], ["M9", 215.5, 85], ["M9", 215.5, 100], ["M9", 240.5, 10], ["M9", 240.5, 35], ["M9", 240.5, 60], ["M9", 240.5, 85], ["M9", 240.5, 100], ["M9", 265.5, 10], ["M9", 265.5, 35], ["M9", 265.5, 60], ["M9", 265.5, 85], ["M9", 265.5, 100], ["M9", 290.5, 10], ["M9", 290.5, 35], ["M9", 290.5, 60], ["M9", 290.5, 85], ["M9", 290.5, 100],
  ["M9", 3.0, 25], ["M9", 3.0, 75], ["M9", 53.0, 25], ["M9", 53.0, 75], ["M9", 103.0, 25], ["M9", 103.0, 75], ["M9", 340.5, 25], ["M9", 340.5, 75], ["M9", 390.5, 25], ["M9", 390.5, 75], ["M9", 440.5, 25], ["M9", 440.5, 75]]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "hawfinch_lane"
lef = "$lane_views/hawfinch_lane.lef"
gds = "$build/lane/results/asap7/hawfinch_lane/base/6_final.gds"
lib = { slow = "$lane_views/hawfinch_lane_slow.lib", typical = "$lane_views/hawfinch_lane_typical.lib", fast = "$lane_views/hawfinch_lane_fast.lib" }
report = "$build/signoff/hawfinch_lane/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "adp_rst_n"]
modes = ["func_a", "func_b"]
reason = "asynchronous resets, each synchronized into every domain that it resets (reset control and clock mux)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "adp_rst_n"]
modes = ["scan"]
reason = "in shift the same synchronizers run on scan_clk; no reset bypasses them"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel", "mute"]
reason = "asynchronous inputs; rate_sel and mute into the clock mux on clk_adp, mute into the lane clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.target", "u_clock_mux.enable_a", "u_clock_mux.enable_b"]
reason = "the mux's target on clk_adp and each gate's enable on its own source, synchronized into the other two domains and the lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.sample_request", "u_reset_control.adp_request", "u_reset_control.adp_clear", "u_reset_control.sample_seen", "u_reset_control.adp_seen", "u_reset_control.smp_clear"]
reason = "reset requests, clears and their answers, levels held until the other side has seen them"

[[crossing]]
scheme = "synchroniser"
from = ["u_update_fifo.wr_gray", "u_update_fifo.rd_gray", "u_command_fifo.wr_gray", "u_command_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.owned", "u_engine.release_level"]
reason = "capture hand-over levels, four-phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.u_loader.frame_request", "u_update_receiver.frame_done"]
reason = "fitted frame's request and the receiver's answer, levels, four-phase; a request is raised only once the last answer has fallen"

[[crossing]]
scheme = "other"
from = ["u_clock_mux.rate_lane"]
reason = "the rate in the lane domain: it follows enable_b at the falling edge of clk_b, and the A gate, whose enable follows from enable_b through the A side's synchroniser, passes its first edge only after the flag has fallen and closes before it rises, so the flag is steady at every lane-clock edge; in scan mode the lane registers shift through their scan inputs. The clock mux's unit bench asserts the steadiness at every lane-clock edge"

[[crossing]]
scheme = "qualified"
from = ["u_update_fifo.storage", "u_command_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_capture.aborted", "u_capture.reason", "u_capture.active_path", "u_capture.active_delay", "u_capture.active_rate"]
reason = "capture status, written before the buffers are handed over and held while the synchronized capture_owned is high"
