# rtmr_top ECO, last round: slew and hold at SS, then detailed routing again

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

# Misses
# After detailed routing, extraction left 20 pins over the 320 ps slew limit at SS (up to 379 ps),
# since the routing stage repairs slew on placement parasitics; and sign-off read one scan input
# 4.6 ps short of hold at SS in shift mode, which functional mode never times. The scan pins are
# freed as in the first round (eco_fast.tcl says why the shift-mode SDC can't serve here), so that
# slew repair reaches their nets and hold repair their paths.
define_corners slow
foreach file [concat [liberty_files slow] [macro_liberty_files slow]] { read_liberty -corner slow $file }
read_db $build_dir/8_1_eco.odb
set_dont_use $dont_use_cells
set_platform_rc
read_spef -corner slow $build_dir/7_route.spef
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
report_corner_slack $build_dir/reports/8_eco_before.rpt slow

# scan_mode is freed for slew repair alone, as in the routing stage: it selects the clock mux.
# New nets are judged on estimates, and rerouted they can come out heavier: two BUFx2 repeaters
# that this repair added across lane 3 drove 37 fF of routed M7 each and reached 372 and 424 ps.
# A margin of 25% added 36 such repeaters, which the legaliser packed into the channels and the
# edge margins, and the incremental global route then stopped with GRT-0232. Hence 10%.
eco_begin
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_mode]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 6
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
eco_legalize 8_eco
set markers [eco_reroute 8_eco]
save_stage 8_eco

# Timing on extracted parasitics at SS, functional mode with the scan pins held again
# The database is saved ahead of this, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
read_spef -corner slow $build_dir/8_eco.spef
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
report_corner_slack $build_dir/reports/8_eco_slack.rpt slow
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_eco_electrical.rpt
report_cells $build_dir/reports/8_eco_cells.rpt
check_supplies
