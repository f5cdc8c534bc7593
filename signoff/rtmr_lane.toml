# guereza-rtmr lane partition (rtmr_lane): sign-off of the hardened block

include = "signoff/rtmr_lane.limits.toml"
design = "designs/rtmr_lane.json"

# The three clocks come from gates on one clk_core trunk in the top, so their edges keep a fixed phase.
related_clocks = [["clk_core", "clk_half", "clk_quarter"]]

[files]
synth = "build/rtmr_lane/1_synth.v"
odb = "build/rtmr_lane/final.odb"
gds = "build/rtmr_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtmr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtmr_lane.shift.sdc"]

# Port budgets, from the top's and the top's wires (see the lane SDCs)

# PHY words, clk_quarter: the top's 1.6 ns in and 1.8 ns out, plus 50 ps of edge buffer and wire.
[[timing.port]]
name = ["us_rx_*", "ds_rx_*"]
modes = ["func"]
input_ns = [0.0, 1.65]

[[timing.port]]
name = ["us_tx_*", "ds_tx_*"]
modes = ["func"]
output_ns = [0.0, 1.85]

# Register bus, capture records and the tied lane index, clk_half: half the period for the top's channel wiring.
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cap_room", "lane_index"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata", "lane_irq", "cap_valid", "cap_data"]
modes = ["func"]
output_ns = [0.0, 1.0]

# Bonding, phase and resets, each on its own clock: from registers in the lane's channel.
[[timing.port]]
name = ["clk_phase", "bond_cmd", "rst_core_n", "rst_half_n", "rst_quarter_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["bond_status"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan chains in functional mode, clk_core: the top's 0.5 ns plus 250 ps of wire from the south strip.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.75]

# Shift mode, scan_clk: the top's 2.0 ns for its scan pins plus 0.5 ns of wire, for every pin.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of every pin, clocks included.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Lockup latches between clock trees on the scan chains, added when the chains are stitched
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLL lockup latches (DLLx1, or DLLx2 where repair sized one up for its wire) where a scan chain passes from one clock tree to another, open while the launching clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched in layout"

# SRAMs of the top, simulated where the lane stands in the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
