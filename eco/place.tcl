# Change 1 ECO, first stage: copy the changed registers' cones into the released top, sweep the
# gates that only the old cones used, place the new cells with every old cell locked, and route
# the changed nets globally.

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/final.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

read_db $::env(RELEASED_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $build_dir/cones.tcl

# Fill out, with a record of where it stood
set fill_masters [filler_masters]
set released_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} { incr released_fill }
}
remove_fillers
utl::info FLW 130 "Removed $released_fill fill and decap cells of the released database."

# Routing layers as in the top's routing and ECO stages
set_routing_layers -signal M2-M8 -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental

# Old pins that the cones read
proc old_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 131 "No instance $inst_name in the released database." }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 132 "Pin $inst_name/$pin is missing or unconnected in the released database."
  }
  return [$iterm getNet]
}

proc cone_net {reference} {
  set block [ord::get_db_block]
  if {[lindex $reference 0] eq "old"} { return [old_net [lindex $reference 1] [lindex $reference 2]] }
  set name [lindex $reference 1]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# New cells and their nets
set db [ord::get_db]
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 133 "No master $master_name." }
  odb::dbInst_create $block $master $name
}
set touched_nets {}
foreach pin $eco_pins {
  lassign $pin inst_name pin_name
  set net [cone_net [lrange $pin 2 end]]
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
  if {[lindex $pin 2] eq "old"} { dict set touched_nets [$net getName] 1 }
}

utl::info FLW 137 "Connected [llength $eco_pins] pins of the new cells."

# Registers move to the new cones. Their old next-state nets are where the sweep starts.
set sweep_nets {}
foreach register $eco_registers {
  lassign $register inst_name
  set d_pin [[$block findInst $inst_name] findITerm D]
  lappend sweep_nets [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [cone_net [lrange $register 1 end]]
}

# Sweep: a combinational cell whose outputs nothing reads any more goes, and its inputs are looked
# at in turn. Registers, macros and cells on a port are never removed.
proc unread {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

set swept {}
set sweep_names [lmap net $sweep_nets { $net getName }]
while {[llength $sweep_names]} {
  set net [$block findNet [lindex $sweep_names 0]]
  set sweep_names [lrange $sweep_names 1 end]
  if {$net eq "NULL" || ![unread $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} continue
    set outputs_unread 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net \
          && ![unread [$iterm getNet]]} { set outputs_unread 0 }
    }
    if {!$outputs_unread} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend sweep_names [[$iterm getNet] getName] }
    }
    lappend swept [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}

set out [open $build_dir/reports/eco_swept.txt w]
foreach cell $swept { puts $out [join $cell "\t"] }
close $out
utl::info FLW 134 "Added [llength $eco_cells] cone cells, swept [llength $swept] released cells."

# Starting places: each new cell at the mean of the old cells on its nets, then of its placed
# neighbours, so that the legaliser moves it the least
proc net_insts {net} { lmap iterm [$net getITerms] { $iterm getInst } }

set new_cells [lmap cell $eco_cells { $block findInst [lindex $cell 0] }]
set placed {}
foreach inst [$block getInsts] { dict set placed $inst 1 }
foreach inst $new_cells { dict unset placed $inst }
for {set pass 0} {$pass < 20} {incr pass} {
  set progress 0
  foreach inst $new_cells {
    if {[dict exists $placed $inst]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [net_insts $net] {
        if {$other eq $inst || ![dict exists $placed $other]} continue
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
    incr progress
  }
  if {!$progress} break
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} { utl::error FLW 135 "No starting place for [$inst getName]." }
}

# Legalise the new cells alone, a site of padding each side so that none abuts a neighbour's pins
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni [lmap cell $eco_cells { lindex $cell 0 }]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -instances [lmap inst $new_cells { get_cells [$inst getName] }] -left 1 -right 1
detailed_placement
check_placement -verbose
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect

# Nets whose pins changed lose their wires and are routed again with the new nets
set rewired 0
dict for {name unused} $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 136 "$rewired released nets gain or lose pins and are routed again."
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

save_stage 1_place
