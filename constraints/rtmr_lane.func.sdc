# rtmr_lane, functional mode (ps, fF)

# Clocks
# The three pins come from matched gates at the lane's clock tap. A dividing gate passes one clk_core
# pulse, so clk_half and clk_quarter are high for 500 ps only.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_half -period 2000 -waveform {0 500} [get_ports clk_half]
create_clock -name clk_quarter -period 4000 -waveform {0 500} [get_ports clk_quarter]

set setup_uncertainty(clk_core) 30
set setup_uncertainty(clk_half) 60
set setup_uncertainty(clk_quarter) 120
foreach clock {clk_core clk_half clk_quarter} {
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# The tap-to-pin nets in the top are outside this tree, so we reserve the top's share of the
# core-to-divided skew (20 ps) between every pair of clocks. An inter-clock value replaces the
# capture clock's own, so each one is the capture clock's uncertainty plus 20 ps.
set top_skew 20
foreach launch {clk_core clk_half clk_quarter} {
  foreach capture {clk_core clk_half clk_quarter} {
    if {$launch eq $capture} continue
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
      -setup [expr {$setup_uncertainty($capture) + $top_skew}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
      -hold [expr {10 + $top_skew}]
  }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode keeps scan shift off, so the scan enable is a constant here and is timed in shift mode.
set_case_analysis 0 [get_ports scan_en]
# The chip holds the scan inputs low outside shift, as it holds the enable, so they start no
# path here. Their input delays stay, since the port budgets are read from them.
set_case_analysis 0 [get_ports scan_in*]

# Drivers and loads
# Each pin group takes the load and the input slew that it sees in the top (integration notes,
# partition budgets), so that the lane sizes its own port drivers for them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# Capture records run to the history logic at the band's far ends: up to 200 um to the first
# top cell, repeaters included.
set_load 40 [get_ports {cap_data* cap_valid}]
# Broadcast register-bus inputs arrive at up to 280 ps: the top repairs its nets 10 to 20% under
# its 320 ps limit.
set_input_transition 280 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cap_room}]
set_input_transition 150 [get_ports {bond_cmd* clk_phase* lane_index*}]
set_input_transition 60 [get_ports {rst_core_n rst_half_n rst_quarter_n}]

# Port budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set half [at_mean_arrival clk_half]
set quarter [at_mean_arrival clk_quarter]

# PHY words
# The top gives 1.6 ns in and 1.8 ns out at its own pins, and reaches the lane through its edge
# buffer and 2 um of wire (50 ps at SS with derates), so the lane sees 1.65 ns and 1.85 ns.
set phy_inputs [get_ports {us_rx_* ds_rx_*}]
set phy_outputs [get_ports {us_tx_* ds_tx_*}]
set_input_delay {*}$quarter -max 1650 $phy_inputs
set_input_delay {*}$quarter -min 0 $phy_inputs
set_output_delay {*}$quarter -max 1850 $phy_outputs
set_output_delay {*}$quarter -min 0 $phy_outputs

# Register bus, capture records and lane index
# These run between the north band and the lane through the channels (up to 250 um of repeated
# wire), and the lane registers them at the pins, so the top keeps half of the clk_half period.
# The lane index is tied in the top and registered on clk_half here.
set half_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cap_room lane_index*}]
set half_outputs [get_ports {cfg_ack cfg_rdata* lane_irq cap_valid cap_data*}]
set_input_delay {*}$half -max 1000 $half_inputs
set_input_delay {*}$half -min 0 $half_inputs
set_output_delay {*}$half -max 1000 $half_outputs
set_output_delay {*}$half -min 0 $half_outputs

# Bonding and phase
# The coordinator and the phase pipeline end in the lane's own channel, so half of the clk_core
# period covers their clock-to-output and wire.
set core_inputs [get_ports {clk_phase* bond_cmd*}]
set_input_delay {*}$core -max 500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 500 [get_ports bond_status*]
set_output_delay {*}$core -min 0 [get_ports bond_status*]

# Resets
# Each comes from the last register of the top's pipeline for its own domain.
set_input_delay {*}$core -max 500 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$half -max 500 [get_ports rst_half_n]
set_input_delay {*}$half -min 0 [get_ports rst_half_n]
set_input_delay {*}$quarter -max 500 [get_ports rst_quarter_n]
set_input_delay {*}$quarter -min 0 [get_ports rst_quarter_n]

# Scan chains
# In functional mode the chains still form paths. The top times its scan pins like its resets
# (0.5 ns on clk_core) and adds up to 250 ps of wire from the south strip, with no register.
set_input_delay {*}$core -max 750 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 750 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
