# rtmr_top, scan shift mode (ps, fF)

# Mode
# Shift mode: the clock mux passes scan_clk, and scan_mode opens every tap gate by its test enable.
set_case_analysis 1 [get_ports scan_mode]

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The gates of the three taps are found by name, wherever synthesis leaves them in the hierarchy.
set core_gates [get_pins -hierarchical *gate_core*/GCLK]
set half_gates [get_pins -hierarchical *gate_half*/GCLK]
set quarter_gates [get_pins -hierarchical *gate_quarter*/GCLK]
if {[llength $core_gates] != 3 || [llength $half_gates] != 3 || [llength $quarter_gates] != 3} {
  error "expected three gates at each of the three taps"
}

# OpenSTA passes no edge through an ASAP7 gate whose test enable is held at 1, so each gate
# output carries scan_clk again as a divide-by-1 generated clock.
create_generated_clock -name scan_clk_core -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 $core_gates
# As above, for the clk_half gates.
create_generated_clock -name scan_clk_half -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 $half_gates
# As above, for the clk_quarter gates.
create_generated_clock -name scan_clk_quarter -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 $quarter_gates

set scan_clocks [get_clocks {scan_clk scan_clk_core scan_clk_half scan_clk_quarter}]
set_clock_uncertainty -setup 300 $scan_clocks
set_clock_uncertainty -hold 10 $scan_clocks
# The SRAMs have no fast view, so their own hold check at FF is not known. Their inputs are held
# 12 ps above it at every corner, an estimate: the kit's flops need up to 24% less hold at FF
# than at TT, and we allow the macros' 50 ps check to move by as much either way.
# A pin's uncertainty replaces its clock's in OpenSTA, so these pins repeat the scan clocks'
# setup uncertainty.
set macro_clocks [get_pins *u_macro/clk]
if {[llength $macro_clocks] != 6} {
  error "expected six SRAMs"
}
set_clock_uncertainty -setup 300 $macro_clocks
set_clock_uncertainty -hold [expr {10 + 12}] $macro_clocks

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their own delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Tied pins
# Each lane's index is tied to its number in the top, so the lane's check at that pin sees a
# constant, which case analysis states.
foreach lane {0 1 2 3} {
  set_case_analysis [expr {$lane & 1}] [get_pins u_lane$lane/lane_index[0]]
  set_case_analysis [expr {($lane >> 1) & 1}] [get_pins u_lane$lane/lane_index[1]]
}
# The always-enabled clk_core gate of each tap takes its enable from a register whose input is
# tied, because OpenSTA passes no edge through a gate whose enable is tied. The register's own
# check sees the constant.
set_case_analysis 0 [get_pins -hierarchical *u_core_enable/D]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk_core]

# Every port
# The tester gives the scan pins 2.0 ns each way. The other pins, which matter only as paths in
# this mode, take the same budget.
set inputs [get_ports -filter "direction == input" {rst_* scan_en scan_in* us* ds* axi_*}]
set outputs [get_ports -filter "direction == output" {scan_out* us* ds* axi_* irq clk_phase_*}]
set_input_delay {*}$scan -max 2000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 2000 $outputs
set_output_delay {*}$scan -min 0 $outputs

# Sideband
# SBRX and SBTX are asynchronous 1 Mbps lines into and out of two-flop synchronizers, so their
# only bound is one clk_quarter period, with latency ignored, and they have no hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports sbrx*]
set_false_path -hold -from [get_ports sbrx*]
set_max_delay 4000 -ignore_clock_latency -to [get_ports sbtx*]
set_false_path -hold -to [get_ports sbtx*]
