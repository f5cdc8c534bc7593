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
# repair_design places repeaters by the placement estimate of a net's wire. A lane output whose
# routed net detours far past its estimate kept its slew: lane 2's cap_data[9] drove 43.6 fF of
# wire to a gate 64 um away, and sign-off read 377 ps at SS against 320. A lane output whose load
# reads over the repair's own aim (20% under the limit) on the routed extraction gets a BUFx4f
# beside its pin first, so that the lane drives a stub and the buffer the wire.
proc buffer_lane_outputs {limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach pin [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { continue }
    set worst 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= $limit} { continue }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { utl::error FLW 102 "No location for [get_full_name $pin]." }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_full_name $net] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name lane_slew_$count
    utl::info FLW 103 "[get_full_name $pin] reads [format %.1f $worst] ps at SS on the routed net: buffered."
    incr count
  }
  utl::info FLW 104 "$count lane outputs buffered for their routed slew."
}

eco_begin
buffer_lane_outputs 256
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
