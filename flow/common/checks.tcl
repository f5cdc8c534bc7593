# Checks that stop a stage

# Constraints
# OpenSTA only warns when a name in the SDC matches nothing (STA-0363 for a pin, 0366 for a port,
# 0351 for a clock and so on), and a command whose list comes back empty goes on with another
# warning ("no valid objects"). The read is teed, and either warning stops the run.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message options]
  set log [utl::teeStringEnd]
  if {$failed} { return -options $options $message }
  set unmatched {}
  foreach {line id text} [regexp -all -inline -line {\[WARNING (STA-\d+)\] (.*(?:not found|no valid objects).*)$} $log] {
    lappend unmatched "$id $text"
  }
  if {[llength $unmatched]} {
    utl::error FLW 60 "Names in [file tail $file] that match nothing ([llength $unmatched]): [join $unmatched {; }]"
  }
}

# Unconstrained endpoints
# Scan inputs that no net drives yet, and outputs that no path reaches (a lane's scan outputs
# while its chains are unstitched), wait for the chains, as in the early sign-off. Spare flops
# are left out. An endpoint
# that only a set_max_delay times is constrained, although check_setup lists it.
proc check_endpoints {} {
  set loose {}
  foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $finding 1 end] {
      set pin [sta::get_port_pin_error endpoint $name]
      if {[regexp {/(SI|SE)$} $name] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
      # Spare flops have their clock and inputs tied low, so they time nothing until an ECO uses them.
      if {[string match spare_* $name]} continue
      if {[llength [find_timing_paths -to $pin -path_delay max]]} continue
      if {[$pin is_top_level_port] && ![llength [find_timing_paths -to $pin -unconstrained]]} continue
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    utl::error FLW 61 "Unconstrained endpoints ([llength $loose]): [join [lrange $loose 0 19] {, }]"
  }
  utl::info FLW 62 "No unconstrained endpoint."
}

# Macros
# Every macro must be placed inside the core, overlap no other macro, and stand on the grid: its
# origin on the manufacturing grid and each signal pin on a track of its layer, which is where
# the floorplan puts the lanes and place_macro the SRAMs.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend faults "$name is not placed"; continue }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid at ($x, $y)" }

    set off 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set track_grid [$block findTrackGrid $layer]
      if {$track_grid eq "NULL"} continue
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      if {![info exists tracks($layer)]} {
        set tracks($layer) [lsort -integer -unique [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]]
      }
      set pin [$iterm getBBox]
      set doubled [expr {$horizontal ? [$pin yMin] + [$pin yMax] : [$pin xMin] + [$pin xMax]}]
      if {$doubled % 2 || [lsearch -sorted -integer -exact $tracks($layer) [expr {$doubled / 2}]] < 0} { incr off }
    }
    if {$off} { lappend faults "$name has $off signal pins off the tracks" }

    foreach other [lrange $macros [lsearch $macros $inst]+1 end] {
      set other_box [$other getBBox]
      if {[$other isPlaced] && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} { utl::error FLW 63 "Illegal macro placement: [join $faults {; }]" }
  utl::info FLW 64 "[llength $macros] macros placed legally."
}

# Supply pins
# Every supply pin of every instance must be on a net of its own kind after global_connect.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 65 "Supply pins on no supply net of their kind ([llength $open]): [join [lrange $open 0 19] {, }]"
  }
  utl::info FLW 66 "Every supply pin is connected."
}
