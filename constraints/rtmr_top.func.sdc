# rtmr_top, functional mode (ps, fF)

# Mode
# Functional mode: the clock mux passes clk_core, and the tap gates divide.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode keeps scan shift off, so the scan enable is a constant here and is timed in shift mode.
set_case_analysis 0 [get_ports scan_en]
# The chip holds the scan inputs low outside shift, as it holds the enable, so they start no
# path here. Their input delays stay, since the port budgets are read from them.
set_case_analysis 0 [get_ports scan_in*]

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]

# The gates of the three taps are found by name, wherever synthesis leaves them in the hierarchy.
set half_gates [get_pins -hierarchical *gate_half*/GCLK]
set quarter_gates [get_pins -hierarchical *gate_quarter*/GCLK]
if {[llength $half_gates] != 3 || [llength $quarter_gates] != 3} {
  error "expected a clk_half and a clk_quarter gate at each of the three taps"
}

# Each dividing gate passes the clk_core pulse that starts phase 0 (and 2 for clk_half), so the
# divided clocks are generated on the gate outputs and rise with clk_core.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} $half_gates
# As for clk_half, one pulse in four.
create_generated_clock -name clk_quarter -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} $quarter_gates

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_quarter]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_half clk_quarter}]
# The SRAMs have no fast view, so their own hold check at FF is not known. Their inputs are held
# 12 ps above it at every corner, an estimate: the kit's flops need up to 24% less hold at FF
# than at TT, and we allow the macros' 50 ps check to move by as much either way.
# A pin's uncertainty replaces its clock's in OpenSTA, so these pins carry a setup uncertainty too.
# The history SRAMs run on clk_half (60 ps) and the buffer SRAMs on clk_quarter (120 ps); all six
# take 120 ps, the largest of the functional clocks, so that no clock's setup uncertainty is
# lower at an SRAM pin than its own.
set macro_clocks [get_pins *u_macro/clk]
if {[llength $macro_clocks] != 6} {
  error "expected six SRAMs"
}
set_clock_uncertainty -setup 120 $macro_clocks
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
set core [at_mean_arrival clk_core]
set half [at_mean_arrival clk_half]
set quarter [at_mean_arrival clk_quarter]

# PHY words
set phy_inputs [get_ports {us*_rx_* ds*_rx_*}]
set phy_outputs [get_ports {us*_tx_* ds*_tx_*}]
set_input_delay {*}$quarter -max 1600 $phy_inputs
set_input_delay {*}$quarter -min 0 $phy_inputs
set_output_delay {*}$quarter -max 1800 $phy_outputs
set_output_delay {*}$quarter -min 0 $phy_outputs

# AXI4-Lite and interrupt
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [concat [get_ports -filter "direction == output" axi_*] [get_ports irq]]
set_input_delay {*}$half -max 1000 $axi_inputs
set_input_delay {*}$half -min 0 $axi_inputs
set_output_delay {*}$half -max 1000 $axi_outputs
set_output_delay {*}$half -min 0 $axi_outputs

# Resets, phase and scan pins
# The driving chip has only clk_core, and times these like its own registers' pins.
set core_inputs [get_ports {rst_core_n rst_half_n rst_quarter_n scan_in*}]
set core_outputs [get_ports {clk_phase_* scan_out*}]
set_input_delay {*}$core -max 500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Sideband
# SBRX and SBTX are asynchronous 1 Mbps lines into and out of two-flop synchronizers, so their
# only bound is one clk_quarter period, with latency ignored, and they have no hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports sbrx*]
set_false_path -hold -from [get_ports sbrx*]
set_max_delay 4000 -ignore_clock_latency -to [get_ports sbtx*]
set_false_path -hold -to [get_ports sbtx*]
