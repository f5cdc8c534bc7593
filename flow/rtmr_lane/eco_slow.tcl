# rtmr_lane ECO, first round: slew at SS on the routed database

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

open_stage $build_dir/7_route.odb slow
set_platform_rc
read_spef $build_dir/7_route.spef

# Two lockup latches drive a chain across a strip boundary and missed the slew limit, because the
# latch is placed beside its launching flop and repair ran before it had a long wire. The shift
# SDC holds no scan pin constant, so that repair sees every net.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.shift.sdc
set_routing_layers -signal M2-M6 -clock M5-M6

eco_begin
repair_design -slew_margin 10
eco_legalize 8_1_eco
global_route -end_incremental -congestion_report_file $build_dir/reports/8_1_eco_congestion.rpt
global_connect
check_supplies
save_stage 8_1_eco
