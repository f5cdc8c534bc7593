# rtmr_top ECO, second round: functional hold at FF on the routed database

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

# Misses
# Sign-off of a routed top read hold at FF 18.7 ps short into the history SRAMs' address pins (27
# endpoints, 36 in shift mode). The hold stage repairs FF on placement parasitics, and the routing
# stage repairs at SS alone, so only these rounds see FF on routed wires. The fast corner is loaded
# alone: with the slow corner too, the divided clocks would carry the slow latency up to their
# gates.
define_corners fast
foreach file [concat [liberty_files fast] [macro_liberty_files fast]] { read_liberty -corner fast $file }
read_db $build_dir/8_1_eco.odb
set_dont_use $dont_use_cells
set_platform_rc
eco_parasitics fast $build_dir/7_route.spef 8_1_eco
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/$level.func.sdc
report_corner_slack $build_dir/reports/8_2_eco_before.rpt fast

# Global routing layers as in the routing stage: without M8 in the range the global router closes
# M7 over the lanes, and the nets that an ECO adds or changes then went round lane 3 through the
# edge margin (a BUFx6f in ch23 drove 43 fF to a register 47 um north, 96 um of it on M2).
set_routing_layers -signal M2-M8 -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# Repair
# The margin is the one in the specification's hold margins: above the most that this session's
# slack, before the reroute, stood over sign-off's on the final layout. The SRAM inputs' extra
# margin is in the SDC, so that sign-off holds them to it too.
# Slew is repaired first, at the shift round's 133 ps (eco_shift.tcl), with the scan constants
# lifted so that the scan nets are seen too. When only the shift round did this, its buffers came
# after this round had read hold: a slew buffer there took the other loads off the driver of
# gen_history[0].u_history.read_lane_select[0]/SI, which then stood 40 ps faster than this round
# had read it (make signoff of aa6ae6e). Hold repair then keeps to the limit.
set hold_margin 8
eco_begin
set_max_transition 133 [current_design]
unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
# On an SRAM data input a little short of the margin, the repair tries a buffer, undoes it and
# then reads the net from its placement estimate: an input of gen_history[1] stood at +17.3 ps in
# the repair's session, -3.6 ps in a new one, and -3.1 ps at sign-off's FF (make signoff of
# efa6d23). With 20 ps more hold uncertainty at the SRAM clock pins the repair keeps its buffers
# (9 on that database). The SDC's figure is restored for the hold table's figures.
set macro_clocks [get_pins *u_macro/clk]
set_clock_uncertainty -hold [expr {10 + 12 + 20}] $macro_clocks
eco_hold_repair 8_2_eco fast $build_dir/7_route.spef 8_1_eco $hold_margin
set_clock_uncertainty -hold [expr {10 + 12}] $macro_clocks
global_route -end_incremental -congestion_report_file $build_dir/reports/8_2_eco_congestion.rpt
global_connect
report_hold_endpoints $build_dir/reports/8_eco_hold_repaired_func.tsv 100000
check_supplies
save_stage 8_2_eco
