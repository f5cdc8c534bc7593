# rtmr_top ECO, first round: slew and hold at SS on the routed database

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

# Misses
# After detailed routing, extraction left 20 pins over the 320 ps slew limit at SS (up to 379 ps),
# since the routing stage repairs slew on placement parasitics; and sign-off read one scan input
# 4.6 ps short of hold at SS in shift mode, which functional mode never times. The scan pins are
# freed (eco_fast.tcl says why the shift-mode SDC can't serve here), so that slew repair reaches
# their nets and hold repair their paths. The slow corner is loaded alone, as the divided clocks
# would otherwise carry another corner's latency up to their gates.
define_corners slow
foreach file [concat [liberty_files slow] [macro_liberty_files slow]] { read_liberty -corner slow $file }
read_db $build_dir/7_route.odb
set_dont_use $dont_use_cells
set_platform_rc
read_spef -corner slow $build_dir/7_route.spef
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
report_corner_slack $build_dir/reports/8_1_eco_before.rpt slow

# Global routing layers as in the routing stage: without M8 in the range the global router closes
# M7 over the lanes, and the nets that an ECO adds or changes then went round lane 3 through the
# edge margin (a BUFx6f in ch23 drove 43 fF to a register 47 um north, 96 um of it on M2).
set_routing_layers -signal M2-M8 -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# scan_mode is freed for slew repair alone, as in the routing stage: it selects the clock mux.
# A margin of 25% once stopped the incremental global route with GRT-0232, when its 36 new
# repeaters could only reach the band through the channels and the edge margins, M7 being closed.
# Hold repair comes after it, since slew repair after hold repair in one incremental session
# stopped with RSZ-0074 (no tree from the global routes of a net that hold repair had split). The
# shift-mode round repairs the slew of this round's delay cells.
eco_begin
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_mode]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 6
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
eco_legalize 8_1_eco
global_route -end_incremental -congestion_report_file $build_dir/reports/8_1_eco_congestion.rpt
global_connect

# Changed nets carry the resizer's estimates here; the last round routes them.
report_corner_slack $build_dir/reports/8_1_eco_after.rpt slow
check_supplies
save_stage 8_1_eco
