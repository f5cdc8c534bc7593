# rtmr_lane ECO, second round: functional hold at FF on the routed database

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

# The fast corner alone, with the functional SDC as sign-off reads it
open_stage $build_dir/8_1_eco.odb fast
set_platform_rc
eco_parasitics "" $build_dir/7_route.spef 8_1_eco
set_routing_layers -signal M2-M6 -clock M5-M6
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/$level.func.sdc

# Repair
# The margin is the one in the specification's hold margins: above the most that this session's
# slack, before the reroute, stood over sign-off's on the final layout.
set hold_margin 8
eco_begin
eco_hold_repair 8_2_eco "" $build_dir/7_route.spef 8_1_eco $hold_margin
global_route -end_incremental -congestion_report_file $build_dir/reports/8_2_eco_congestion.rpt
global_connect
report_hold_endpoints $build_dir/reports/8_eco_hold_repaired_func.tsv 100000
check_supplies
save_stage 8_2_eco
