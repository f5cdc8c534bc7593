# Per-clock insertion and skew of the flat design, lanes and top together

set flat_load_only 1
source [file dirname [info script]]/flat_timing.tcl

set limit(clk_core) 595.0
set limit(clk_half) 714.0
set limit(clk_quarter) 714.0
set skew_limit 100.0
set crossing_limit 60.0
set ocv_share 0.05
set divided {clk_half clk_quarter}
set clocks [list clk_core {*}$divided]

# Arrivals
# Arrivals of each clock's rising edge, early and late, in ps from the clk_core port. The
# nominal figure is their midpoint, because the SDC derates both sides by the same 5%.
sta::worst_slack_cmd max
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        set key $clock,$side
        if {![dict exists $found $key]} {
          dict set found $key $time
          dict set found $clock,path,$side $path
        } elseif {($side eq "max") == ($time > [dict get $found $key])} {
          dict set found $key $time
          dict set found $clock,path,$side $path
        }
      }
      $paths finish
    }
  }
  return $found
}

proc outcome {figure limit} {
  return [expr {$figure > $limit ? "FAIL" : "pass"}]
}

proc group_of {name} {
  if {[regexp {^(u_lane\d)/} $name -> copy]} { return $copy }
  return top
}

# Sinks
# all_registers already returns the SRAM clock pins in this STA, so the pins are keyed by name to
# count each sink once.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
if {[llength $sram_cells] != 6} { error "expected six SRAMs, found [llength $sram_cells]" }
# Spare flops, in the top and in each lane, have their clock tied low and are counted apart.
set sink_pins {}
set spare_sinks 0
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $sram_cells -filter "is_clock"]] {
  if {[regexp {(^|/)spare_[0-9]+_flop[0-9]+/CLK$} [get_full_name $pin]]} {
    incr spare_sinks
    continue
  }
  dict set sink_pins [get_full_name $pin] $pin
}

set csv [open $out_dir/sinks.csv w]
puts $csv "pin,group,clock,early_ps,late_ps,nominal_ps"
set stopped {}
dict for {name pin} $sink_pins {
  set found [arrivals $pin]
  set group [group_of $name]
  set clocked 0
  foreach clock $clocks {
    if {![dict exists $found $clock,max]} continue
    set early [dict get $found $clock,min]
    set late [dict get $found $clock,max]
    set nominal [expr {($early + $late) / 2}]
    lappend sinks($clock) [list $name $group $early $late $nominal]
    set sink_nominal($name,$clock) $nominal
    set sink_object($name) $pin
    puts $csv [format "%s,%s,%s,%.2f,%.2f,%.2f" $name $group $clock $early $late $nominal]
    incr clocked
  }
  if {!$clocked} { lappend stopped $name }
}
close $csv

set failures {}
set over {}
set report [open $out_dir/clock_report.txt w]
puts $report "Clock report, flat rtmr_top, corner $corner\n"
if {$development} { puts $report "DEVELOPMENT RUN: placed top without parasitics, not a sign-off result\n" }
puts $report "Insertion delay from the clk_core port (ps). Nominal is the midpoint of early and late; the limit applies to late."
puts $report "Margin is the limit minus the figure it applies to. Spare flops left out: $spare_sinks.\n"
puts $report [format "%-12s %-8s %6s %8s %8s %8s %8s %6s %7s  %s" clock group sinks min mean max late limit margin result]

# Insertion per clock and group
foreach clock $clocks {
  if {![info exists sinks($clock)]} {
    lappend failures "$clock reaches no sink"
    continue
  }
  set rows {}
  foreach sink $sinks($clock) {
    lassign $sink name group early late nominal
    dict lappend rows $group $sink
    dict lappend rows all $sink
  }
  foreach group [lsort [dict keys $rows]] {
    set members [dict get $rows $group]
    set nominals [lmap sink $members { lindex $sink 4 }]
    set lates [lmap sink $members { lindex $sink 3 }]
    set mean [expr {[tcl::mathop::+ {*}$nominals] / [llength $nominals]}]
    set worst [tcl::mathfunc::max {*}$lates]
    puts $report [format "%-12s %-8s %6d %8.1f %8.1f %8.1f %8.1f %6.0f %7.1f  %s" $clock $group [llength $members] \
      [tcl::mathfunc::min {*}$nominals] $mean [tcl::mathfunc::max {*}$nominals] $worst $limit($clock) \
      [expr {$limit($clock) - $worst}] [outcome $worst $limit($clock)]]
    if {$group eq "all" && $worst > $limit($clock)} {
      lappend over [format "%s insertion %.1f ps over %.0f ps" $clock $worst $limit($clock)]
    }
  }
}

# Skew within each domain
puts $report "\nSkew within each domain, nominal, across lanes and top (ps)\n"
puts $report [format "%-12s %8s %8s %6s %7s %-6s  %s" clock skew latest limit margin result "earliest and latest sink"]
foreach clock $clocks {
  if {![info exists sinks($clock)]} continue
  set sorted [lsort -real -index 4 $sinks($clock)]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set skew [expr {[lindex $last 4] - [lindex $first 4]}]
  puts $report [format "%-12s %8.1f %8.1f %6.0f %7.1f %-6s  %s, %s" $clock $skew [lindex $last 4] $skew_limit \
    [expr {$skew_limit - $skew}] [outcome $skew $skew_limit] [lindex $first 0] [lindex $last 0]]
  if {$skew > $skew_limit} {
    lappend over [format "%s skew %.1f ps over %.0f ps, latest %s" $clock $skew $skew_limit [lindex $last 0]]
  }
}

# Clock path pins
# A divided clock's path starts at its tap gate, so the gate's own clk_core path is put in front.
# The list runs from the port to the sink.
proc clock_pins {name clock} {
  global clock_pins_of sink_object
  if {[info exists clock_pins_of($name,$clock)]} { return $clock_pins_of($name,$clock) }
  set pin $sink_object($name)
  set path [dict get [arrivals $pin] $clock,path,max]
  set pins [lreverse [lmap one [$path pins] { get_full_name $one }]]
  set start [lindex $pins 0]
  if {$clock ne "clk_core" && [regexp {^(.*)/GCLK$} $start -> gate]} {
    set gate_clock [get_pins $gate/CLK]
    set sink_object($gate/CLK) $gate_clock
    set pins [concat [clock_pins $gate/CLK clk_core] $pins]
  }
  set clock_pins_of($name,$clock) $pins
  return $pins
}

proc core_nominal {name} {
  global core_nominal_of
  if {![info exists core_nominal_of($name)]} {
    set found [arrivals [get_pins $name]]
    set core_nominal_of($name) [expr {([dict get $found clk_core,min] + [dict get $found clk_core,max]) / 2}]
  }
  return $core_nominal_of($name)
}

# Skew of a crossing
# The nominal skew of the two sinks, plus 5% of each one's clock path below the last pin the two
# paths share. For sinks of one tap that pin feeds the tap gates.
proc crossing_skew {launch launch_clock capture capture_clock} {
  global sink_nominal ocv_share
  set launch_pins [clock_pins $launch $launch_clock]
  set capture_pins [clock_pins $capture $capture_clock]
  set shared ""
  foreach one $launch_pins other $capture_pins {
    if {$one ne $other} break
    set shared $one
  }
  if {$shared eq ""} { error "no shared clock path between $launch and $capture" }
  set base [core_nominal $shared]
  set launch_time $sink_nominal($launch,$launch_clock)
  set capture_time $sink_nominal($capture,$capture_clock)
  set nominal [expr {abs($launch_time - $capture_time)}]
  set unshared [expr {($launch_time - $base) + ($capture_time - $base)}]
  return [list [expr {$nominal + $ocv_share * $unshared}] $nominal $unshared $shared]
}

proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  return [get_full_name [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]]
}

# Crossings
# Every register pair that a setup or hold check times between clk_core and a divided clock, up
# to the 200 worst launching registers of each capturing one.
set startpoint_limit 200
set pairs {}
set crowded 0
foreach {from to} [list clk_core clk_half clk_half clk_core clk_core clk_quarter clk_quarter clk_core] {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 10000000 -endpoint_path_count $startpoint_limit -unique_paths_to_endpoint]
    set per_endpoint {}
    foreach end $ends {
      set start [get_property $end startpoint]
      set stop [get_property $end endpoint]
      if {[get_property $start is_port] || [get_property $stop is_port]} continue
      set launch [clock_pin_of $start]
      set capture [clock_pin_of $stop]
      if {![info exists sink_nominal($launch,$from)] || ![info exists sink_nominal($capture,$to)]} {
        error "crossing $launch to $capture has a sink outside the clock tables"
      }
      dict set pairs [list $launch $from $capture $to] 1
      dict incr per_endpoint $capture
    }
    dict for {capture count} $per_endpoint {
      if {$count >= $startpoint_limit} { incr crowded }
    }
  }
}

set results {}
dict for {key unused} $pairs {
  lassign $key launch from capture to
  lappend results [list {*}[crossing_skew $launch $from $capture $to] $launch $from $capture $to]
}
set results [lsort -real -decreasing -index 0 $results]
set csv [open $out_dir/crossings.csv w]
puts $csv "launch,launch_clock,capture,capture_clock,skew_ps,nominal_ps,unshared_ps,shared_to"
foreach result $results {
  lassign $result skew nominal unshared shared launch from capture to
  # Two decimals, so that a table made from the file judges the limits as this report does
  puts $csv [format "%s,%s,%s,%s,%.2f,%.2f,%.2f,%s" $launch $from $capture $to $skew $nominal $unshared $shared]
}
close $csv

puts $report "\nSkew at the two ends of every crossing between clk_core and a divided clock (ps)"
puts $report "Nominal skew plus 5% of the unshared path of each side; pairs: [llength $results]"
if {$crowded} {
  puts $report "note: $crowded capturing registers reached $startpoint_limit launching registers, so only their worst are counted"
}
set worst_group {}
set group_count {}
foreach result $results {
  lassign $result skew nominal unshared shared launch from capture to
  set key "[group_of $launch] $from -> [group_of $capture] $to"
  if {![dict exists $worst_group $key]} { dict set worst_group $key $result }
  dict incr group_count $key
}
puts $report [format "\n%-40s %6s %8s %8s %6s %7s  %s" "launch -> capture" pairs skew nominal limit margin result]
dict for {key result} $worst_group {
  set skew [lindex $result 0]
  puts $report [format "%-40s %6d %8.1f %8.1f %6.0f %7.1f  %s" $key [dict get $group_count $key] $skew \
    [lindex $result 1] $crossing_limit [expr {$crossing_limit - $skew}] [outcome $skew $crossing_limit]]
}
puts $report [format "\nWorst pairs, with the margin to %.0f ps" $crossing_limit]
foreach result [lrange $results 0 9] {
  lassign $result skew nominal unshared shared launch from capture to
  puts $report [format "%6.1f = %5.1f + 5%% of %6.1f  margin %5.1f %-4s  %s (%s) -> %s (%s), shared to %s" \
    $skew $nominal $unshared [expr {$crossing_limit - $skew}] [outcome $skew $crossing_limit] \
    $launch $from $capture $to $shared]
}
if {![llength $results]} {
  lappend failures "no crossing between clk_core and a divided clock was found"
} elseif {[lindex $results 0 0] > $crossing_limit} {
  set count 0
  foreach result $results { if {[lindex $result 0] > $crossing_limit} { incr count } }
  lappend over [format "%d crossings over %.0f ps, worst %.1f ps" $count $crossing_limit [lindex $results 0 0]]
}

# Verdict
if {[llength $stopped]} {
  lappend failures "[llength $stopped] sinks see none of the three clocks, for example [lrange $stopped 0 4]"
}
# The limits bind at both corners
set failures [concat $failures $over]
puts $report ""
foreach failure $failures { puts $report "FAIL: $failure" }
puts $report [expr {[llength $failures] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
close $report
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { error "clock report: [llength $failures] failures" }
puts "CLOCK REPORT PASS"
