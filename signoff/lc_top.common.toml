# Settings of the top shared by the sign-off of each speed grade and its
# ECOs'. Each configuration sets in [vars] its grade (empty for release 1.3's
# 1.0625 GHz), which the constraints read as LC_GRADE, and the slice that the
# top holds: the build folder of its layout and views (slice_build) and its
# sign-off run (slice_run).

[[mode]]
name = "func"
sdc = ["constraints/lc_top.func.sdc"]
vars = { LC_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/lc_top.shift.sdc"]
vars = { LC_GRADE = "$grade" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "lc_slice"
lef = "$slice_build/lc_slice/pnr/views/lc_slice.lef"
gds = "$slice_build/lc_slice/final/lc_slice.gds"
lib = { slow = "$slice_build/lc_slice/pnr/views/lc_slice_SS.lib", typical = "$slice_build/lc_slice/pnr/views/lc_slice_TT.lib", fast = "$slice_build/lc_slice/pnr/views/lc_slice_FF.lib" }
report = "$slice_run/report.json"

# The strap is tied off at the ASIC; its arrival is budgeted at 20%.
[[timing.port]]
name = "cfg_block_id*"
modes = ["func"]
input_pct = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0, scan_en_bus = 0, scan_en_reg = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.capture", "u_core_reset_sync.release_hold"]
reason = "asynchronous core reset into its synchronizer, asserted and released on clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_bus_n"]
to = ["u_bus_reset_sync.capture", "u_bus_reset_sync.release_hold"]
reason = "asynchronous bus reset into its synchronizer on clk_bus"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_port_reset_sync.capture", "u_port_reset_sync.release_hold", "u_handshake_reset_sync.capture", "u_handshake_reset_sync.release_hold"]
reason = "asynchronous register reset into its synchronizers, one on clk_reg for the port and one on clk_core for the handshake's core end"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_core.answer"]
reason = "the handshake's request and answer levels, each taken by a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data"]
to = ["u_reg_core.access_write", "u_reg_core.access_address", "u_reg_core.access_data"]
reason = "held still on clk_reg while the request is high, and taken on clk_core only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.answer_data", "u_reg_core.answer_error"]
to = ["u_reg_port.reg_rdata", "u_reg_port.reg_err"]
reason = "written on clk_core before the answer rises and held until the request falls, and taken on clk_reg when the synchronized answer is seen"
