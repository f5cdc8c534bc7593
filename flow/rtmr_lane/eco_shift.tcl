# rtmr_lane ECO, last round: shift-mode hold at FF, then detailed routing again

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/liberty.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

# The fast corner alone, with the shift SDC and the kit's Liberty as sign-off reads them
# Shift mode times the scan inputs against scan_clk's mean arrival, and in an earlier build two
# SI pins next to the inputs missed hold at FF by up to 4 ps, which functional mode never times.
foreach file [liberty_files fast] { read_liberty [mended_liberty $file $build_dir/eco_liberty] }
read_db $build_dir/8_2_eco.odb
set_dont_use $dont_use_cells
set_platform_rc
eco_parasitics "" $build_dir/7_route.spef {8_1_eco 8_2_eco}
set_routing_layers -signal M2-M6 -clock M5-M6
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/$level.shift.sdc

# Repair, with the margin of the functional round
# Slew is repaired first, at 133 ps: the kit's buffers and delay cells have 2.2 to 2.4 times the
# output transition at SS that they have at FF, so 133 ps here stands for sign-off's 320 ps at SS.
# It reaches the delay cells of the earlier rounds, which are routed only after this one (a trial
# top's HB4xp67 on ten SE pins read 352 ps at sign-off), and hold repair then keeps to the limit.
# The limit takes no further margin: the first round repaired the routed nets with 20%, and with
# 20% here too a trial top took 265 buffers on nets that sign-off passes.
eco_begin
set_max_transition 133 [current_design]
repair_design
eco_hold_repair 8_eco "" $build_dir/7_route.spef {8_1_eco 8_2_eco} 8
report_hold_endpoints $build_dir/reports/8_eco_hold_repaired_shift.tsv 100000
set markers [eco_reroute 8_eco {} {8_1_eco 8_2_eco 8_eco}]
save_stage 8_eco

# Final extraction
# The database is saved ahead of this, since extraction drops the router's patches. Hold in each
# mode is reported on it in sessions of their own (hold_report.tcl), after the threshold swaps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
read_spef $build_dir/8_eco.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_eco_electrical.rpt
check_supplies
