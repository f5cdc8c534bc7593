# guereza-rtmr top level (rtmr_top): sign-off settings below the locked limits, included by
# signoff/rtmr_top.toml

[vars]
# Where the lane's views for the top are written (-D lane_views=... for another build)
lane_views = "build/rtmr_top/lane"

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
# to an even number. Each feeds every M9 strap of its own net under its 12 um pad, at three points
# 6 um apart. The two lists are generated: scripts/bump_sources.py writes them from the power grid
# stage's reports/4_pdn_bumps.txt.
[power]
sources.VDD = [
  ["M9", 20.250, 19.000], ["M9", 20.250, 25.000], ["M9", 20.250, 31.000],
  ["M9", 25.250, 19.000], ["M9", 25.250, 25.000], ["M9", 25.250, 31.000],
  ["M9", 20.250, 99.000], ["M9", 20.250, 105.000], ["M9", 20.250, 111.000],
  ["M9", 25.250, 99.000], ["M9", 25.250, 105.000], ["M9", 25.250, 111.000],
  ["M9", 20.250, 179.000], ["M9", 20.250, 185.000], ["M9", 20.250, 191.000],
  ["M9", 25.250, 179.000], ["M9", 25.250, 185.000], ["M9", 25.250, 191.000],
  ["M9", 60.250, 59.000], ["M9", 60.250, 65.000], ["M9", 60.250, 71.000],
  ["M9", 65.250, 59.000], ["M9", 65.250, 65.000], ["M9", 65.250, 71.000],
  ["M9", 60.250, 139.000], ["M9", 60.250, 145.000], ["M9", 60.250, 151.000],
  ["M9", 65.250, 139.000], ["M9", 65.250, 145.000], ["M9", 65.250, 151.000],
  ["M9", 60.250, 219.000], ["M9", 60.250, 225.000], ["M9", 60.250, 231.000],
  ["M9", 65.250, 219.000], ["M9", 65.250, 225.000], ["M9", 65.250, 231.000],
  ["M9", 100.250, 19.000], ["M9", 100.250, 25.000], ["M9", 100.250, 31.000],
  ["M9", 105.250, 19.000], ["M9", 105.250, 25.000], ["M9", 105.250, 31.000],
  ["M9", 100.250, 99.000], ["M9", 100.250, 105.000], ["M9", 100.250, 111.000],
  ["M9", 105.250, 99.000], ["M9", 105.250, 105.000], ["M9", 105.250, 111.000],
  ["M9", 100.250, 179.000], ["M9", 100.250, 185.000], ["M9", 100.250, 191.000],
  ["M9", 105.250, 179.000], ["M9", 105.250, 185.000], ["M9", 105.250, 191.000],
  ["M9", 140.250, 59.000], ["M9", 140.250, 65.000], ["M9", 140.250, 71.000],
  ["M9", 145.250, 59.000], ["M9", 145.250, 65.000], ["M9", 145.250, 71.000],
  ["M9", 140.250, 139.000], ["M9", 140.250, 145.000], ["M9", 140.250, 151.000],
  ["M9", 145.250, 139.000], ["M9", 145.250, 145.000], ["M9", 145.250, 151.000],
  ["M9", 140.250, 219.000], ["M9", 140.250, 225.000], ["M9", 140.250, 231.000],
  ["M9", 145.250, 219.000], ["M9", 145.250, 225.000], ["M9", 145.250, 231.000],
  ["M9", 180.250, 19.000], ["M9", 180.250, 25.000], ["M9", 180.250, 31.000],
  ["M9", 185.250, 19.000], ["M9", 185.250, 25.000], ["M9", 185.250, 31.000],
  ["M9", 180.250, 99.000], ["M9", 180.250, 105.000], ["M9", 180.250, 111.000],
  ["M9", 185.250, 99.000], ["M9", 185.250, 105.000], ["M9", 185.250, 111.000],
  ["M9", 180.250, 179.000], ["M9", 180.250, 185.000], ["M9", 180.250, 191.000],
  ["M9", 185.250, 179.000], ["M9", 185.250, 185.000], ["M9", 185.250, 191.000],
]
sources.VSS = [
  ["M9", 22.750, 59.000], ["M9", 22.750, 65.000], ["M9", 22.750, 71.000],
  ["M9", 27.750, 59.000], ["M9", 27.750, 65.000], ["M9", 27.750, 71.000],
  ["M9", 22.750, 139.000], ["M9", 22.750, 145.000], ["M9", 22.750, 151.000],
  ["M9", 27.750, 139.000], ["M9", 27.750, 145.000], ["M9", 27.750, 151.000],
  ["M9", 22.750, 219.000], ["M9", 22.750, 225.000], ["M9", 22.750, 231.000],
  ["M9", 27.750, 219.000], ["M9", 27.750, 225.000], ["M9", 27.750, 231.000],
  ["M9", 62.750, 19.000], ["M9", 62.750, 25.000], ["M9", 62.750, 31.000],
  ["M9", 67.750, 19.000], ["M9", 67.750, 25.000], ["M9", 67.750, 31.000],
  ["M9", 62.750, 99.000], ["M9", 62.750, 105.000], ["M9", 62.750, 111.000],
  ["M9", 67.750, 99.000], ["M9", 67.750, 105.000], ["M9", 67.750, 111.000],
  ["M9", 62.750, 179.000], ["M9", 62.750, 185.000], ["M9", 62.750, 191.000],
  ["M9", 67.750, 179.000], ["M9", 67.750, 185.000], ["M9", 67.750, 191.000],
  ["M9", 102.750, 59.000], ["M9", 102.750, 65.000], ["M9", 102.750, 71.000],
  ["M9", 107.750, 59.000], ["M9", 107.750, 65.000], ["M9", 107.750, 71.000],
  ["M9", 102.750, 139.000], ["M9", 102.750, 145.000], ["M9", 102.750, 151.000],
  ["M9", 107.750, 139.000], ["M9", 107.750, 145.000], ["M9", 107.750, 151.000],
  ["M9", 102.750, 219.000], ["M9", 102.750, 225.000], ["M9", 102.750, 231.000],
  ["M9", 107.750, 219.000], ["M9", 107.750, 225.000], ["M9", 107.750, 231.000],
  ["M9", 142.750, 19.000], ["M9", 142.750, 25.000], ["M9", 142.750, 31.000],
  ["M9", 147.750, 19.000], ["M9", 147.750, 25.000], ["M9", 147.750, 31.000],
  ["M9", 142.750, 99.000], ["M9", 142.750, 105.000], ["M9", 142.750, 111.000],
  ["M9", 147.750, 99.000], ["M9", 147.750, 105.000], ["M9", 147.750, 111.000],
  ["M9", 142.750, 179.000], ["M9", 142.750, 185.000], ["M9", 142.750, 191.000],
  ["M9", 147.750, 179.000], ["M9", 147.750, 185.000], ["M9", 147.750, 191.000],
  ["M9", 182.750, 59.000], ["M9", 182.750, 65.000], ["M9", 182.750, 71.000],
  ["M9", 187.750, 59.000], ["M9", 187.750, 65.000], ["M9", 187.750, 71.000],
  ["M9", 182.750, 139.000], ["M9", 182.750, 145.000], ["M9", 182.750, 151.000],
  ["M9", 187.750, 139.000], ["M9", 187.750, 145.000], ["M9", 187.750, 151.000],
  ["M9", 182.750, 219.000], ["M9", 182.750, 225.000], ["M9", 182.750, 231.000],
  ["M9", 187.750, 219.000], ["M9", 187.750, 225.000], ["M9", 187.750, 231.000],
]
