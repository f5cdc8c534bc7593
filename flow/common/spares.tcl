# Spare cells, placed after global placement
#
# The level's standard-cell area is cut into tiles of about PITCH_X by PITCH_Y um. Every tile that
# holds at least MIN_REGISTERS of the level's own flops gets one group, anchored at the flop nearest
# the centre of the tile's flops, so that the group lands in the area that those flops occupy and
# never on a lane or an SRAM. A group holds one gate of each of the netlist's eight most used
# functions (in that function's most used cell), two scan flops of the most used SDFH cell and two
# tie-low cells: one for every gate input, one for every flop input (D, SI, SE and CLK). Outputs
# stay open. Gates, tie cells and tie nets are dont_touch, so that repair leaves them alone. Flops
# are left free, since a dont_touch flop stops the tree builder; with the clock tied low a spare
# flop is on no clock tree, and with SI and SE tied low on no chain.
#
# Cells are named spare_<group>_<function>, spare_<group>_flop<n> and spare_<group>_tie_gates and
# _tie_flops, so that a metal-only change finds them by name. They start at their anchor, and the
# detailed placement that follows puts them on the nearest free sites.

proc spare_function {master_name} {
  if {![regexp {^([A-Z]+[0-9]*[A-Z]*?[0-9]*)(x|xp)[0-9]} $master_name -> function]} { return "" }
  return $function
}

proc insert_spares {pitch_x pitch_y min_registers report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]

  # Mix: the most used functions of the netlist, each in its most used cell
  set uses {}
  set cell_uses {}
  set flop_uses {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    set function [spare_function $name]
    if {$function eq ""} continue
    if {[string match SDFH* $name]} {
      dict incr flop_uses $name
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB|TIE|TAP|FILL|DECAP)} $name]} continue
    dict incr uses $function
    dict incr cell_uses $name
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $uses]]
  set gates {}
  foreach {function count} [lrange $ranked 0 15] {
    set best ""
    set best_count 0
    foreach {name used} [lsort -stride 2 -index 0 $cell_uses] {
      if {[spare_function $name] eq $function && $used > $best_count} {
        set best $name
        set best_count $used
      }
    }
    lappend gates $function $best
  }
  set flop_name [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $flop_uses]] 0]
  if {$flop_name eq "" || [llength $gates] != 16} {
    utl::error FLW 130 "Spare cells: the netlist has no SDFH flop or fewer than eight gate functions."
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $flop_name -> flavour
  set flop_master [$db findMaster $flop_name]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]

  # Tiles and the level's own flops in each
  set core [$block getCoreArea]
  set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / ($pitch_x * $units)))}]
  set rows [expr {max(1, round(([$core yMax] - [$core yMin]) / ($pitch_y * $units)))}]
  set tile_w [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set tile_h [expr {([$core yMax] - [$core yMin]) / double($rows)}]
  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_w))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_h))}]
    dict lappend members "$row $column" [list $x $y [$inst getName]]
  }

  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set lines {}
  set untouched {}
  set group 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set flops [expr {[dict exists $members "$row $column"] ? [dict get $members "$row $column"] : {}}]
      if {[llength $flops] < $min_registers} continue
      set xs [lmap flop $flops { lindex $flop 0 }]
      set ys [lmap flop $flops { lindex $flop 1 }]
      set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      set ranked_flops [lsort -index 2 $flops]
      set ranked_flops [lsort -real -index 3 [lmap flop $ranked_flops {
        list {*}$flop [expr {abs([lindex $flop 0] - $cx) + abs([lindex $flop 1] - $cy)}]
      }]]
      lassign [lindex $ranked_flops 0] anchor_x anchor_y anchor_name

      set prefix spare_$group
      set tie_gates [odb::dbInst_create $block $tie_master ${prefix}_tie_gates]
      set tie_flops [odb::dbInst_create $block $tie_master ${prefix}_tie_flops]
      set net_gates [odb::dbNet_create $block ${prefix}_lo_gates]
      set net_flops [odb::dbNet_create $block ${prefix}_lo_flops]
      [$tie_gates findITerm L] connect $net_gates
      [$tie_flops findITerm L] connect $net_flops
      set cells [list $tie_gates $tie_flops]
      foreach {function name} $gates {
        set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$function]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $net_gates }
        }
        lappend cells $inst
        lappend untouched $inst
      }
      foreach index {0 1} {
        set inst [odb::dbInst_create $block $flop_master ${prefix}_flop$index]
        foreach pin {D SI SE CLK} { [$inst findITerm $pin] connect $net_flops }
        lappend cells $inst
      }
      lappend untouched $tie_gates $tie_flops $net_gates $net_flops

      # Two rows from the anchor, east of it
      set x [list $anchor_x $anchor_x]
      set index 0
      foreach inst $cells {
        set line [expr {$index % 2}]
        $inst setLocation [lindex $x $line] [expr {$anchor_y + $line * $row_height}]
        $inst setPlacementStatus PLACED
        lset x $line [expr {[lindex $x $line] + [[$inst getMaster] getWidth]}]
        incr index
      }
      lappend lines [format "%-10s tile %d,%d  %3d flops  anchor %-40s (%.2f, %.2f)" $prefix $row $column \
        [llength $flops] $anchor_name [expr {$anchor_x / double($units)}] [expr {$anchor_y / double($units)}]]
      incr group
    }
  }

  # global_connect passes over dont_touch cells, so the supplies are joined first.
  global_connect
  foreach object $untouched { $object setDoNotTouch 1 }

  set total [expr {$group * ([llength $gates] / 2 + 4)}]
  set file [open $report w]
  puts $file "# Spare cells of [$block getName], written by flow/common/spares.tcl"
  puts $file [format "# %d groups of %d cells (%d), tiles %d x %d of %.2f x %.2f um, at least %d flops a tile" \
    $group [expr {[llength $gates] / 2 + 4}] $total $columns $rows [expr {$tile_w / $units}] \
    [expr {$tile_h / $units}] $min_registers]
  puts $file "# gates: [join [lmap {function name} $gates { set name }] {, }]"
  puts $file "# flops: 2 x $flop_name; ties: 2 x [$tie_master getName]"
  foreach line $lines { puts $file $line }
  close $file
  utl::info FLW 131 "$group spare groups ($total cells): [join [dict keys $gates] { }], 2 x $flop_name, 2 x [$tie_master getName]."
}
