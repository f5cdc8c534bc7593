# Change 1 ECO, second stage: detailed routing, antenna repair, and parasitics extracted again

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

read_db $build_dir/1_place.odb
set block [ord::get_db_block]

# Detailed routing
# The router routes every net that has a guide again, and gives most of them the wires they had:
# in the first build 1,301 nets moved, two clk_quarter branches of the band among them. Three ways
# of holding released wires were tried and dropped (runs/eco-change-1.rst): holding every routed
# net as special wiring left 15 markers where new pins had no way past it, and holding the clock
# nets so stopped the router (DRT-0300) or, with their pins disconnected meanwhile, left 11 corner
# spacing violations against the held wires that only sign-off saw.
proc route_round {stage} {
  global build_dir signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1
  set markers 0
  if {[file exists $build_dir/reports/${stage}_drc.rpt]} {
    set drc [open $build_dir/reports/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  utl::info FLW 140 "$stage: detailed routing left $markers DRC markers."
  return $markers
}

set markers [route_round eco_route]

# Antennas: diodes where the new wires break the ratio, placed beside the old cells, which stay
# locked, and their nets routed again
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $build_dir/reports/eco_antenna_$round.rpt]
  utl::info FLW 141 "Antenna round $round: $violations nets over the ratio."
  if {$violations == 0} break
  set before [lmap inst [$block getInsts] { $inst getName }]
  global_route -start_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  foreach name $before {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  global_route -end_incremental
  set markers [route_round eco_antenna_$round]
}
if {$markers > 0} { utl::error FLW 144 "The ECO route left $markers DRC markers." }

save_stage 2_route

# Parasitics for the views and the hand-off
# The database is saved ahead of this, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/2_route.spef
