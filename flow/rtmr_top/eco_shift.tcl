# rtmr_top ECO, last round: shift-mode hold at FF, then detailed routing again

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/liberty.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

# The fast corner alone, with the shift SDC and the kit's Liberty as sign-off reads them
# Shift mode times every functional input from scan_clk's mean arrival at the clk_core registers,
# which at FF lies before clk_half's: sign-off once read 28 AXI inputs up to 9.1 ps short of hold
# in shift mode while functional mode passed.
define_corners fast
foreach file [liberty_files fast] { read_liberty -corner fast [mended_liberty $file $build_dir/eco_liberty] }
foreach file [macro_liberty_files fast] { read_liberty -corner fast $file }
read_db $build_dir/8_2_eco.odb
set_dont_use $dont_use_cells
set_platform_rc
eco_parasitics fast $build_dir/7_route.spef {8_1_eco 8_2_eco}
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/$level.shift.sdc

# Lane PHY inputs
# The lanes' timing views carry functional arcs only, and flat timing read the PHY word registers
# behind us*_rx_* and ds*_rx_* 9.2 ps tighter in shift mode than this repair did through the views
# (-1.2 ps flat after the 8 ps margin, make signoff of 8f69372). The repair therefore sees those
# inputs 20 ps early.
set_input_delay {*}[at_mean_arrival scan_clk_core] -min -20 [get_ports {us*_rx_* ds*_rx_*}]
report_corner_slack $build_dir/reports/8_eco_before.rpt fast

# Global routing layers as in the routing stage (eco_func.tcl)
set_routing_layers -signal M2-M8 -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# Repair, with the margin of the functional round
# Slew is repaired first, at 133 ps: the kit's buffers and delay cells have 2.2 to 2.4 times the
# output transition at SS that they have at FF, so 133 ps here stands for sign-off's 320 ps at SS.
# It reaches the delay cells of the earlier rounds, which are routed only after this one (a trial
# top's HB4xp67 on ten SE pins read 352 ps at sign-off), and hold repair then keeps to the limit.
# The limit takes no further margin: the first round repaired the routed nets with 20%, and with
# 20% here too a trial top took 265 buffers on nets that sign-off passes.
# scan_mode is freed for slew repair alone, as in the first round.
eco_begin
set_max_transition 133 [current_design]
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 1 [get_ports scan_mode]
# The SRAM inputs are repaired 20 ps beyond the SDC, as in the functional round (eco_func.tcl).
set macro_clocks [get_pins *u_macro/clk]
set_clock_uncertainty -hold [expr {10 + 12 + 20}] $macro_clocks
eco_hold_repair 8_eco fast $build_dir/7_route.spef {8_1_eco 8_2_eco} 8
set_clock_uncertainty -hold [expr {10 + 12}] $macro_clocks
report_hold_endpoints $build_dir/reports/8_eco_hold_repaired_shift.tsv 100000
set markers [eco_reroute 8_eco $signal_layers {8_1_eco 8_2_eco 8_eco}]
save_stage 8_eco

# Final extraction
# The database is saved ahead of this, since extraction drops the router's patches. Hold in each
# mode is reported on it in sessions of their own (hold_report.tcl), after the threshold swaps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
read_spef -corner fast $build_dir/8_eco.spef
report_corner_slack $build_dir/reports/8_eco_slack.rpt fast
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_eco_electrical.rpt
report_cells $build_dir/reports/8_eco_cells.rpt
check_supplies
