# rtmr_lane routing: global route with repair at SS and FF, then detailed route, signals on M2 to M6

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl

open_stage $build_dir/6_cts.odb {slow fast}
set_platform_rc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc

# Scan enable, timed for repair as in the tree stage
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]

# Global route
# M6 carries the supply straps, which are the lane's pins, and the signals between them. Clock
# nets take M5 and M6 alone: with M4 open to them, the router put one 100 um leg of a gearbox root
# on M4 and the other on M6, and the M4 side arrived 10 ps later.
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack $build_dir/reports/7_global_route_slack.rpt

# Repair on global-route parasitics
# Hold at FF read up to 9 ps worse on the extracted layout than here, at the gearbox crossings of
# the east end, so the margin is 16 ps instead of the tree stage's 8. The scan inputs take 12: a
# chain mostly runs between neighbouring flops on one leaf, and at 16 ps their 3,450 SI pins took
# 3,300 hold buffers, but at 8 ps two SI pins where a chain passes from clk_core's core branch to
# its gearbox branch read 0.5 ps short on the extracted layout. Moved cells are routed again
# incrementally.
global_route -start_incremental
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin 16
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin 12
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing

set worst_slack [report_slack $build_dir/reports/7_global_route_repaired_slack.rpt]
report_clock_tree $build_dir/reports/7_global_route_tree.rpt {^u_(dn|up)/u_(rx|tx)/}
report_cells $build_dir/reports/7_global_route_cells.rpt
save_stage 7_1_global_route

# Judgement at global route
# Detailed routing takes most of the stage, so it starts only once setup is within 10 ps and hold
# is met at both corners.
dict for {corner checks} $worst_slack {
  if {[dict get $checks setup] < -10 || [dict get $checks hold] < 0} {
    utl::error FLW 82 "Timing at global route is not near closure at $corner: $checks."
  }
}

# Detailed route
detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/reports/7_route_drc.rpt]} {
  set drc [open $build_dir/reports/7_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
utl::info FLW 83 "Detailed routing left $markers DRC markers."
save_stage 7_route

# Timing on extracted parasitics
# The kit has one set of extraction rules, read into both corners. The database is saved ahead of
# this, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}

set_case_analysis 0 [get_ports scan_en]
report_slack $build_dir/reports/7_route_slack.rpt
report_clock_slack $build_dir/reports/7_route_clocks.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $build_dir/reports/7_route_clocks.rpt
  report_clock_skew -setup -scenes $corner -digits 1 >> $build_dir/reports/7_route_clocks.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $build_dir/reports/7_route_clocks.rpt
}
report_cells $build_dir/reports/7_route_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_route_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/reports/7_route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $build_dir/reports/7_route_paths.rpt

# Constraints and supplies
check_endpoints
check_supplies

# Clock arrival by branch and the crossings
# Written last, since report_checks -path_delay min stopped with STA-0515 when it came after
# this report on extracted parasitics.
report_clock_tree $build_dir/reports/7_route_tree.rpt {^u_(dn|up)/u_(rx|tx)/}
