# Stage reports

# Per clock (capture clock path group): worst and total negative setup slack, failing endpoints,
# and the worst paths with their start and end points, into FILE.
proc report_clock_slack {file {paths_per_clock 10}} {
  set out [open $file w]
  puts $out [format "%-14s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  set listing {}
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} continue
    puts $out [format "%-14s %10.1f %12.1f %10d" $clock $worst $total $failing]
    foreach end [lrange $ends 0 [expr {$paths_per_clock - 1}]] {
      lappend listing [format "%-12s %8.1f  %-12s %s -> %s" $clock [get_property $end slack] \
        [get_name [get_property $end startpoint_clock]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  puts $out "\nWorst paths (capture clock, slack in ps, launch clock, start -> end)"
  puts $out [join $listing \n]
  close $out
}

# Cell counts by kind and threshold flavour, and utilization of the core, into FILE. Macros are
# counted apart, and the utilization of standard cells is taken over the core that they leave.
proc report_cells {file} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set counts [dict create total 0 flops 0 buffers 0 inverters 0 logic 0 taps 0 macros 0 LVT 0 RVT 0 SLVT 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts total
    if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
      dict incr counts flops
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    } elseif {[string match INV* $name]} {
      dict incr counts inverters
    } else {
      dict incr counts logic
    }
    switch -glob $name {
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
      *_ASAP7_75t_SL { dict incr counts SLVT }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set out [open $file w]
  dict for {kind count} $counts { puts $out [format "%-10s %8d" $kind $count] }
  puts $out [format "SLVT share of cells (taps aside) %.1f%%" \
    [expr {100.0 * [dict get $counts SLVT] / ([dict get $counts total] - [dict get $counts taps])}]]
  puts $out [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
  puts $out [format "utilization %.1f%% of the free core, %.1f%% with macros" \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  close $out
}

# Worst and total negative setup and hold slack at the slow and fast corners, into FILE. Returns
# {corner {setup WNS hold WNS}} in ps, for a stage that judges whether to go on.
proc report_slack {file} {
  set out [open $file w]
  puts $out [format "%-6s %-6s %10s %12s %10s" corner check "WNS (ps)" "TNS (ps)" failing]
  set worst_slack {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
      set worst [get_property [lindex $ends 0] slack]
      set total 0.0
      set failing 0
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= 0} break
        set total [expr {$total + $slack}]
        incr failing
      }
      puts $out [format "%-6s %-6s %10.1f %12.1f %10d" $corner $check $worst $total $failing]
      dict set worst_slack $corner $check $worst
    }
  }
  close $out
  return $worst_slack
}

# Clock arrival at the registers by clock, branch and corner, the worst clock-pin slew, and the
# skew at the crossings between clocks, into FILE. Registers whose names match END_PATTERN count
# by the half of the die that they stand in (west or east), the others as core. A crossing's
# figure is the nominal skew plus 5% of each side's clock path, worst over the registers of every
# hold path between the two clocks.
proc report_clock_tree {file end_pattern} {
  set arrivals [::clock_arrival::latencies]
  set die [[ord::get_db_block] getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set out [open $file w]

  # Arrival by branch
  set by_instance {}
  set branches {}
  dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
      set name [get_full_name [$pin instance]]
      set branch core
      if {[regexp $end_pattern $name]} {
        set x [lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0]
        set branch [expr {$x < $middle ? "west" : "east"}]
      }
      foreach corner {slow fast} {
        set time [expr {1e12 * [dict get $corners $corner]}]
        dict set by_instance $name $corner $time
        dict lappend branches [list $clock all $corner] $time
        dict lappend branches [list $clock $branch $corner] $time
      }
    }
  }
  puts $out [format "%-12s %-6s %-5s %6s %8s %8s %8s" clock branch corner regs "min ps" "mean ps" "max ps"]
  foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 -decreasing [dict keys $branches]]]] {
    set times [dict get $branches $key]
    puts $out [format "%-12s %-6s %-5s %6d %8.1f %8.1f %8.1f" {*}$key [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }

  # Worst clock-pin slew
  set slews [lmap pin [all_registers -clock_pins] { get_property $pin slew_max_rise }]
  puts $out [format "\nWorst clock-pin slew %.1f ps, over %d register clock pins" \
    [tcl::mathfunc::max {*}$slews] [llength $slews]]

  # Crossings
  puts $out "\nCrossings: |launch - capture| + 5% of each (ps)"
  puts $out [format "%-12s %-12s %-5s %6s %8s  %s" launch capture corner paths worst "launch -> capture"]
  set clocks [lsort [dict keys $arrivals]]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} continue
      set ends [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint]
      foreach corner {slow fast} {
        set worst {0 - -}
        foreach end $ends {
          set from [get_full_name [[get_property $end startpoint] instance]]
          set to [get_full_name [[get_property $end endpoint] instance]]
          if {![dict exists $by_instance $from] || ![dict exists $by_instance $to]} continue
          set early [dict get $by_instance $from $corner]
          set late [dict get $by_instance $to $corner]
          set figure [expr {abs($early - $late) + 0.05 * ($early + $late)}]
          if {$figure > [lindex $worst 0]} { set worst [list $figure $from $to] }
        }
        puts $out [format "%-12s %-12s %-5s %6d %8.1f  %s -> %s" $launch $capture $corner [llength $ends] {*}$worst]
      }
    }
  }
  close $out
}

# Worst hold endpoints of the session's one corner, one line each: endpoint pin and slack (ps).
# Each path group is searched to COUNT endpoints, and the worst COUNT of them all are kept.
proc report_hold_endpoints {file count} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
  }
  set ranked [lsort -real -stride 2 -index 1 [lsort -stride 2 -index 0 $worst]]
  set out [open $file w]
  puts $out "endpoint\tslack_ps"
  foreach {pin slack} [lrange $ranked 0 [expr {2 * $count - 1}]] {
    puts $out [format "%s\t%.3f" $pin $slack]
  }
  close $out
}
