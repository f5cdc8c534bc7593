# ECO rounds on a routed database: repair with the unchanged cells locked, then legalise the new
# and resized cells beside them.

# Masters of every instance ahead of a round
proc eco_begin {} {
  set ::eco_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_before [$inst getName] [$inst getMaster]
  }
  global_route -start_incremental
}

# Each cell that was there unchanged is locked, and the new and resized cells are legalised with
# a site of padding each side, so that none abuts a neighbour's pins (as in the lane's ECO, where
# the router otherwise stopped with DRT-1231). Returns the changed instances.
proc eco_legalize {stage} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq [$inst getMaster]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength $changed]} {
    set_placement_padding -instances [lmap inst $changed { get_cells [$inst getName] }] -left 1 -right 1
  }
  detailed_placement
  check_placement -verbose
  set_placement_padding -global -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set micron [$block getDbUnitsPerMicron]
  foreach inst $changed {
    set box [$inst getBBox]
    utl::info FLW 88 [format "%s: ECO cell %s (%s) at %.3f %.3f" $stage [$inst getName] \
      [[$inst getMaster] getName] [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
  }
  utl::info FLW 86 "$stage: the ECO changed [llength $changed] cells."

  # The nets on changed cells, whose extracted parasitics no longer fit them
  global build_dir
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
    }
  }
  set file [open $build_dir/reports/${stage}_nets.txt w]
  foreach name [lsort [dict keys $nets]] { puts $file $name }
  close $file
  return $changed
}

# Parasitics for a round after another: estimates from the placement for every net, then the
# routed extraction for each net that no earlier round changed (the lists of eco_legalize). An
# earlier round that buffers a long net leaves its driver with a short one, and the extraction of
# the long one made that driver's other loads 22 ps slower than the rerouted layout at FF.
proc eco_parasitics {corner spef rounds} {
  global build_dir
  estimate_parasitics -placement
  set lists [lmap round $rounds { set round $build_dir/reports/${round}_nets.txt }]
  set kept $build_dir/eco_parasitics.spef
  utl::info FLW 89 [exec python3 $::env(PROJECT_ROOT)/flow/common/spef_without.py $spef $kept {*}$lists]
  if {$corner eq ""} { read_spef $kept } else { read_spef -corner $corner $kept }
  file delete $kept
}

# Hold repair at MARGIN ps, judged on the parasitics of the layout that it leaves. The repair keeps
# the placement estimate of every net that it tried and undid, so its own figures afterwards stood
# up to 41 ps away from those of its saved database. After each pass the changed cells are
# legalised and the parasitics read again as a new session reads them, and another pass runs while
# an endpoint is still under the margin and the last pass changed cells. Returns the changed cells.
proc eco_hold_repair {stage corner spef rounds margin} {
  set changed {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
    repair_timing -hold -hold_margin $margin
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
    set before [llength $changed]
    set changed [eco_legalize $stage]
    eco_parasitics $corner $spef [concat $rounds $stage]
    set worst [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
    utl::info FLW 101 [format "%s: hold pass %d leaves %d changed cells, worst hold %.2f ps on the layout's parasitics" \
      $stage $pass [llength $changed] $worst]
    if {$worst >= $margin || [llength $changed] == $before} break
  }
  return $changed
}

# Every signal net loses its wires and keeps its guide, and detailed routing starts again: the
# router computes access points only for the pins of nets without wires (DRT-1231 in the lane's
# ECO). Ends the incremental global route, and detailed routing runs on DETAIL_LAYERS where given.
# With ROUNDS, a clock net that no cell of those rounds' lists touches keeps its wires. Routed
# again, the lane's leaf clock nets took other shapes and moved the clock pins of neighbouring
# flops up to 7 ps apart, after the hold repair had read them. Returns the router's marker count.
proc eco_reroute {stage {detail_layers {}} {rounds {}}} {
  global build_dir
  set touched {}
  foreach round $rounds {
    set file [open $build_dir/reports/${round}_nets.txt]
    foreach name [split [string trim [read $file]] "\n"] { dict set touched $name 1 }
    close $file
  }
  set cleared 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[llength $rounds] && [$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 84 "$stage: $kept clock nets keep their wires."
  utl::info FLW 85 "$stage: $cleared routed nets lose their wires."
  global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt
  global_connect
  if {[llength $detail_layers]} { set_routing_layers -signal $detail_layers }
  detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1
  set markers 0
  if {[file exists $build_dir/reports/${stage}_drc.rpt]} {
    set drc [open $build_dir/reports/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  utl::info FLW 87 "$stage: detailed routing left $markers DRC markers."
  return $markers
}

# Last slew misses on the routed database, at SS: each driver whose loads see more than LIMIT ps
# takes the next lower threshold flavour of its cell (R to L, L to SL), which has the same
# footprint and pins, so no wire changes. Up to three passes; returns the swaps made.
proc eco_vt_swap {limit report} {
  set db [ord::get_db]
  set swaps {}
  set left {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "SIGNAL"} continue
      set driver ""
      set worst 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst > $limit && $driver ne ""} { lappend drivers [list [$driver getInst] [$net getName] $worst] }
    }
    if {![llength $drivers]} break
    set left {}
    foreach entry $drivers {
      lassign $entry inst net worst
      set name [[$inst getMaster] getName]
      set twin ""
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
        set twin [$db findMaster $stem[dict get {R L L SL} $flavour]]
      }
      if {$twin eq "" || $twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
        lappend left [format "%s (%s) on %s: %.1f ps" [$inst getName] $name $net $worst]
        continue
      }
      $inst swapMaster $twin
      lappend swaps [format "%s %s -> %s on %s: %.1f ps" [$inst getName] $name [$twin getName] $net $worst]
    }
    if {[llength $left] == [llength $drivers]} break
  }
  set file [open $report w]
  puts $file "# Threshold swaps for slew over $limit ps at SS"
  foreach line $swaps { puts $file "swapped $line" }
  foreach line $left { puts $file "left $line" }
  close $file
  foreach line $left { utl::warn FLW 94 "No lower threshold flavour for $line." }
  utl::info FLW 93 "[llength $swaps] drivers took a lower threshold flavour for slew; [llength $left] left."
  return $swaps
}

# Output ports short of setup at SS: the buffer that drives each such port takes the next lower
# threshold flavour, with the same footprint. Its only load is the port, so no hold path changes.
# Up to three passes, MARGIN in ps; returns the swaps made.
proc eco_vt_port_setup {margin report} {
  set db [ord::get_db]
  set swaps {}
  set left {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set short {}
    foreach port [get_ports -filter "direction == output"] {
      set slack [get_property $port slack_max]
      if {$slack eq "INF" || $slack >= $margin} continue
      set name [get_full_name $port]
      set driver ""
      foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
      }
      if {$driver eq ""} continue
      lappend short [list $name $driver $slack]
    }
    if {![llength $short]} break
    set left {}
    set swapped 0
    foreach entry $short {
      lassign $entry port name slack
      set inst [[ord::get_db_block] findInst $name]
      set cell [[$inst getMaster] getName]
      set twin ""
      if {[regexp {^(BUF.*_ASAP7_75t_)(R|L)$} $cell -> stem flavour]} {
        set twin [$db findMaster $stem[dict get {R L L SL} $flavour]]
      }
      if {$twin eq "" || $twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
        lappend left [format "%s (%s) on %s: %+.1f ps" $name $cell $port $slack]
        continue
      }
      $inst swapMaster $twin
      incr swapped
      lappend swaps [format "%s %s -> %s on %s: %+.1f ps" $name $cell [$twin getName] $port $slack]
    }
    if {!$swapped} break
  }
  set file [open $report w]
  puts $file "# Threshold swaps of output port buffers short of $margin ps setup at SS"
  foreach line $swaps { puts $file "swapped $line" }
  foreach line $left { puts $file "left $line" }
  close $file
  foreach line $left { utl::warn FLW 140 "No lower threshold flavour for port buffer $line." }
  utl::info FLW 141 "[llength $swaps] port buffers took a lower threshold flavour for setup; [llength $left] left."
  return $swaps
}
