# Change 1 ECO, second stage: detailed routing of the new and changed nets alone, antenna repair,
# and the released top's parasitics extracted again.

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

read_db $build_dir/1_place.odb
set block [ord::get_db_block]

# Held clock nets
# The detailed router routes every net that has a guide again. It gives most of them the wires they
# had, but a trial moved 1,301 nets, two clk_quarter branches of the band among them, which the
# frozen clock tree check doesn't see. Holding every routed net left 15 markers where new pins had
# no way past held wires, and freeing the nets within 1 um of a new cell freed 3,829. So the clock
# nets alone are held: their shapes become special wires, which the router takes as fixed, their
# guides go, and their own wires are detached and attached again after routing. Their pins are
# disconnected meanwhile, since the router stops with DRT-0300 on a special net's pins, for which it
# finds no access point.
proc hold_clock_nets {} {
  set held {}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr count
      }
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
    $net setSpecial
    $net clearGuides
    $wire detach
    dict set held [$net getName] [list $wire $pins]
  }
  utl::info FLW 143 "Held [dict size $held] clock nets ($count shapes) as special wires."
  return $held
}

proc release_held_nets {held} {
  set block [ord::get_db_block]
  dict for {name entry} $held {
    lassign $entry wire pins
    set net [$block findNet $name]
    odb::dbNet_destroySWires $net
    $net clearSpecial
    foreach pin $pins {
      lassign $pin inst_name pin_name
      [[$block findInst $inst_name] findITerm $pin_name] connect $net
    }
    $wire attach $net
  }
}

# Detailed routing, the clock nets held
proc route_round {stage} {
  global build_dir signal_layers clock_layers
  set held [hold_clock_nets]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1
  release_held_nets $held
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
