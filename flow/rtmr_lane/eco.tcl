# rtmr_lane ECO on the routed database: shift-mode hold and slew left after routing

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl

open_stage $build_dir/7_route.odb {slow fast}
set_platform_rc
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}

# Misses
# Shift mode times the scan inputs against scan_clk's mean arrival, and two SI pins next to the
# inputs missed hold at FF by up to 4 ps. Functional mode holds the scan inputs low, so the flow
# never saw them. Two lockup latches drive a chain across a strip boundary and missed the slew
# limit, because the latch is placed beside its launching flop and repair ran before it had a
# long wire.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.shift.sdc

# Repair, with every cell that was there locked in place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
repair_design -slew_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 4
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 86 "The ECO changed [dict size $touched] nets."
global_route -end_incremental -congestion_report_file $build_dir/reports/8_eco_congestion.rpt
global_connect
detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/reports/8_eco_drc.rpt]} {
  set drc [open $build_dir/reports/8_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
utl::info FLW 87 "The ECO's detailed routing left $markers DRC markers."
save_stage 8_eco

# Shift-mode timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_eco.spef
}
report_slack $build_dir/reports/8_eco_shift_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_eco_electrical.rpt
check_supplies
