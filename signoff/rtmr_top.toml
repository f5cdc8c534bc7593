# guereza-rtmr top level (rtmr_top): sign-off with the four hardened lanes and six SRAMs

include = "signoff/rtmr_top.limits.toml"
design = "design.json"

[vars]
# Where the lane's views for the top are written (-D lane_views=... for another build)
lane_views = "build/rtmr_top/lane"

[files]
synth = "build/rtmr_top/1_synth.v"
odb = "build/rtmr_top/final.odb"
gds = "build/rtmr_top/final.gds"

# Macros
# The SRAMs have a typical Liberty view only, so every figure on their paths is an estimate.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The lane's RTL stays in design.json. Its abstract and timing views are written from the lane's
# database, one corner a session and from its SDC without set_driving_cell.
[[macro]]
name = "rtmr_lane"
lef = "$lane_views/rtmr_lane.lef"
gds = "build/rtmr_lane/final.gds"
lib = { slow = "$lane_views/rtmr_lane_slow.lib", typical = "$lane_views/rtmr_lane_typical.lib", fast = "$lane_views/rtmr_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rtmr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtmr_top.shift.sdc"]

# Shift mode: each tap gate carries scan_clk again as a divide-by-1 generated clock, held to the
# specification's scan_clk limits.
[[timing.clock]]
name = ["scan_clk_core", "scan_clk_half", "scan_clk_quarter"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets that the specification's limits leave out

# Resets and the scan pins in functional mode: half a clk_core period, from the driving chip.
[[timing.port]]
name = ["rst_core_n", "rst_half_n", "rst_quarter_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# Phase outputs and the scan outputs in functional mode, clk_core.
[[timing.port]]
name = ["clk_phase_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# The interrupt goes with the AXI4-Lite port, clk_half.
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 1.0]

# Shift mode, scan_clk: the tester gives the scan pins 2.0 ns each way, and every other timed pin
# takes the same budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan
# Lockup latches between clock trees on the scan chains, added when the chains are stitched
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLL lockup latches (DLLx1, or DLLx2 where repair sized one up for its wire) where a scan chain passes from one clock tree to another, open while the launching clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and the top's four chains are stitched after global placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["sbrx"]
reason = "SBRX lines are asynchronous 1 Mbps wires from the link partner, each into a two-flop synchroniser"

# Static IR drop
# Bumps stand on a 40 um checkerboard from (24, 25) um, VDD where column and row numbers add up
# to an even number. Each feeds its own net's M9 strap at three points under its pad, as the power
# grid stage lists them in reports/4_pdn_bumps.txt.
[power]
sources.VDD = [
  ["M9", 26.0, 19.0], ["M9", 26.0, 25.0], ["M9", 26.0, 31.0],
  ["M9", 26.0, 99.0], ["M9", 26.0, 105.0], ["M9", 26.0, 111.0],
  ["M9", 26.0, 179.0], ["M9", 26.0, 185.0], ["M9", 26.0, 191.0],
  ["M9", 66.0, 59.0], ["M9", 66.0, 65.0], ["M9", 66.0, 71.0],
  ["M9", 66.0, 139.0], ["M9", 66.0, 145.0], ["M9", 66.0, 151.0],
  ["M9", 66.0, 219.0], ["M9", 66.0, 225.0], ["M9", 66.0, 231.0],
  ["M9", 106.0, 19.0], ["M9", 106.0, 25.0], ["M9", 106.0, 31.0],
  ["M9", 106.0, 99.0], ["M9", 106.0, 105.0], ["M9", 106.0, 111.0],
  ["M9", 106.0, 179.0], ["M9", 106.0, 185.0], ["M9", 106.0, 191.0],
  ["M9", 146.0, 59.0], ["M9", 146.0, 65.0], ["M9", 146.0, 71.0],
  ["M9", 146.0, 139.0], ["M9", 146.0, 145.0], ["M9", 146.0, 151.0],
  ["M9", 146.0, 219.0], ["M9", 146.0, 225.0], ["M9", 146.0, 231.0],
  ["M9", 186.0, 19.0], ["M9", 186.0, 25.0], ["M9", 186.0, 31.0],
  ["M9", 186.0, 99.0], ["M9", 186.0, 105.0], ["M9", 186.0, 111.0],
  ["M9", 186.0, 179.0], ["M9", 186.0, 185.0], ["M9", 186.0, 191.0],
]
sources.VSS = [
  ["M9", 22.0, 59.0], ["M9", 22.0, 65.0], ["M9", 22.0, 71.0],
  ["M9", 22.0, 139.0], ["M9", 22.0, 145.0], ["M9", 22.0, 151.0],
  ["M9", 22.0, 219.0], ["M9", 22.0, 225.0], ["M9", 22.0, 231.0],
  ["M9", 62.0, 19.0], ["M9", 62.0, 25.0], ["M9", 62.0, 31.0],
  ["M9", 62.0, 99.0], ["M9", 62.0, 105.0], ["M9", 62.0, 111.0],
  ["M9", 62.0, 179.0], ["M9", 62.0, 185.0], ["M9", 62.0, 191.0],
  ["M9", 102.0, 59.0], ["M9", 102.0, 65.0], ["M9", 102.0, 71.0],
  ["M9", 102.0, 139.0], ["M9", 102.0, 145.0], ["M9", 102.0, 151.0],
  ["M9", 102.0, 219.0], ["M9", 102.0, 225.0], ["M9", 102.0, 231.0],
  ["M9", 142.0, 19.0], ["M9", 142.0, 25.0], ["M9", 142.0, 31.0],
  ["M9", 142.0, 99.0], ["M9", 142.0, 105.0], ["M9", 142.0, 111.0],
  ["M9", 142.0, 179.0], ["M9", 142.0, 185.0], ["M9", 142.0, 191.0],
  ["M9", 182.0, 59.0], ["M9", 182.0, 65.0], ["M9", 182.0, 71.0],
  ["M9", 182.0, 139.0], ["M9", 182.0, 145.0], ["M9", 182.0, 151.0],
  ["M9", 182.0, 219.0], ["M9", 182.0, 225.0], ["M9", 182.0, 231.0],
]
