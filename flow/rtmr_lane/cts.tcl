# rtmr_lane clock trees, balanced to one insertion delay, then setup and hold repair at SS and FF

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl

open_stage $build_dir/5_place.odb {slow fast}
set_platform_rc

# The tree is estimated with M6's resistance and 0.14 fF/um. With M5's values (the platform
# setting), the gearbox legs read 15 ps slower than on the extracted lane and the compact clk_half
# tree only 5 ps slower, so a tree balanced on them came apart after routing.
set_wire_rc -clock -resistance 0.012 -capacitance 0.14
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set block [ord::get_db_block]

# Clock port buffers
# Placement's buffer_ports gave each clock pin a BUFx2 that drives every register of its clock.
# The root buffer of the tree takes its place.
set port_buffers {}
foreach port {clk_core clk_half clk_quarter} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
if {[llength $port_buffers]} { remove_buffers {*}$port_buffers }

# Tree plan
# Each clock's registers are cut in halves across the longer side of their box, again and again,
# and a buffer goes to the centre of its loads at the depths listed here. The deepest depth drives
# the registers. The gearbox registers form branches of their own at the west and east ends, under
# a root of their own and built alike on clk_core and clk_quarter, so that both clocks reach them
# together. clk_half has one stage more than clk_core's core branches because its registers sit
# close together. The two clk_quarter registers outside the gearboxes hang on a chain of four
# buffers: with six they came 38 ps after the target on the largest root, and with two 32 ps
# before it on the smallest. Placement gave the registers, lockup latches included, to the port nets, and the
# tree takes whatever it finds there.
set tree_cell BUFx12f_ASAP7_75t_L
set root_cell BUFx16f_ASAP7_75t_L
set tree_plan {
  clk_core    {gearbox {0 3} core {2 4 7}}
  clk_half    {core {0 1 3 6}}
  clk_quarter {gearbox {0 3} core {0 1 2 3}}
}

proc register_group {name} {
  return [expr {[regexp {^u_(dn|up)/u_(rx|tx)/} $name] ? "gearbox" : "core"}]
}

# Width and height of the box around ITEMS ({x y iterm})
proc box_size {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Two halves of ITEMS, cut at the median across the longer side of their box
proc bisect {items} {
  lassign [box_size $items] width height
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Registers for the leaf buffers of one group. Where registers are sparse, as clk_core's are among
# the clk_half register file, a leaf is split further until its box spans at most LEAF_SPAN
# (width plus height), because a 48 um leaf net routed on M2 and M3 gave 90 ps clock slew.
set leaf_span [expr {36 * [$block getDbUnitsPerMicron]}]

proc leaf_groups {items} {
  if {[llength $items] < 2 || [tcl::mathop::+ {*}[box_size $items]] <= $::leaf_span} {
    return [list $items]
  }
  return [concat {*}[lmap half [bisect $items] { leaf_groups $half }]]
}

# A buffer at the centre of LOADS (or at LOCATION) that drives them; returns it as a load item.
proc place_clock_buffer {name cell loads {location {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {[llength $location]} {
    lassign $location x y
  } else {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  return [list $x $y [$inst findITerm A]]
}

# Loads that the branch over ITEMS presents to the level above. A group of one register still gets
# a buffer at every listed depth, so its chain is as deep as the other branches.
proc grow_branch {prefix items depths {depth 0} {path ""}} {
  set index [expr {$path eq "" ? 0 : [scan $path %b]}]
  if {$depth == [lindex $depths end]} {
    set part 0
    return [lmap group [leaf_groups $items] {
      place_clock_buffer ${prefix}_${depth}_${index}_[incr part] $::tree_cell $group
    }]
  }

  set parts [expr {[llength $items] > 1 ? [bisect $items] : [list $items]}]
  set loads {}
  set half 0
  foreach part $parts {
    lappend loads {*}[grow_branch $prefix $part $depths [expr {$depth + 1}] $path$half]
    incr half
  }
  if {$depth ni $depths} { return $loads }
  return [list [place_clock_buffer ${prefix}_${depth}_$index $::tree_cell $loads]]
}

proc build_clock_tree {port plan} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set groups {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set group [register_group [$inst getName]]
    if {$group eq "gearbox"} { set group [expr {$x < $middle ? "west" : "east"}] }
    dict lappend groups $group [list $x [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set loads {}
  dict for {group items} $groups {
    set kind [expr {$group eq "core" ? "core" : "gearbox"}]
    dict lappend loads $kind {*}[grow_branch ${port}_$group $items [dict get $plan $kind]]
    utl::info FLW 80 "$port $group branch: [llength $items] registers."
  }
  dict for {kind branches} $loads {
    set root [place_clock_buffer ${port}_${kind}_root $::root_cell $branches]
    [lindex $root 2] connect $net
  }
}

# Clock trees
dict for {port plan} $tree_plan {
  build_clock_tree $port $plan
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# Every root buffer is sized so that the mean arrival of its registers at SS comes nearest the
# common insertion target. The search steps from the present size towards the target until the
# arrival crosses it, and does not stop at the first step that gets worse, because a larger root
# also loads the port net and the arrival is not monotonic in the size. The roots of one clock
# share that net, so the sizing runs twice.
set insertion_target 145.0
set root_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}

proc root_arrivals {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set root ${clock}_[register_group [get_full_name [$pin instance]]]_root
      dict lappend times $root [dict get $corners slow]
    }
  }
  return [dict map {root values} $times { expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc root_miss {root size} {
  replace_cell $root BUFx${size}_ASAP7_75t_L
  estimate_parasitics -placement
  return [expr {[dict get [root_arrivals] $root] - $::insertion_target}]
}

proc size_root {root} {
  set index [lsearch $::root_sizes [regsub {^BUFx(\w+)_ASAP7_75t_L$} [[[[ord::get_db_block] findInst $root] getMaster] getName] {\1}]]
  if {$index < 0} { utl::error FLW 85 "$root is not one of the sizes tried." }
  set first [root_miss $root [lindex $::root_sizes $index]]
  set best [list $index $first]
  set step [expr {$first > 0 ? 1 : -1}]
  while {[incr index $step] >= 0 && $index < [llength $::root_sizes]} {
    set miss [root_miss $root [lindex $::root_sizes $index]]
    if {abs($miss) < abs([lindex $best 1])} { set best [list $index $miss] }
    if {$miss * $first <= 0} break
  }
  set cell BUFx[lindex $::root_sizes [lindex $best 0]]_ASAP7_75t_L
  replace_cell $root $cell
  return [list $cell [lindex $best 1]]
}

foreach pass {1 2} {
  foreach root [lsort [dict keys [root_arrivals]]] {
    lassign [size_root $root] cell miss
    utl::info FLW 81 [format "Pass %d: %s is %s, %+.1f ps from the %.0f ps target." $pass $root $cell $miss \
      $insertion_target]
  }
}
detailed_placement
estimate_parasitics -placement

# Timing with the tree
# The SDC is read again now that the tree exists, so that the port budgets count from each clock's
# mean arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc

# Scan enable
# Functional mode holds scan_en low, which would leave its paths to the SE pins without hold
# repair. For repair they are timed on clk_core from the mean arrival, as shift mode times them on
# scan_clk, whose mean arrival is within a few ps of clk_core's. The reports hold it low again.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]

# Repair at both corners
# The hold margin covers the 4 to 6 ps by which hold inside the lane reads worse in the top's flat
# timing. The platform's HB delay cells are freed for hold repair alone. Most hold repair is on the
# PHY inputs and the gearbox crossings, whose minimum budgets and inter-clock uncertainty ask about
# 20 ps at FF of each.
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 8
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# Legalisation
# The detailed placer's mirror pass (optimize_mirroring) is not run: in release 1.1 it mirrored
# 13,340 or 13,339 cells of the lane from one input, so that a build did not repeat.
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

# Reports
report_clock_tree $build_dir/reports/6_cts_clocks.rpt {^u_(dn|up)/u_(rx|tx)/}
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $build_dir/reports/6_cts_clocks.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $build_dir/reports/6_cts_clocks.rpt
}
report_clock_min_period >> $build_dir/reports/6_cts_clocks.rpt
report_slack $build_dir/reports/6_cts_slack.rpt
report_cells $build_dir/reports/6_cts_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_cts_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/reports/6_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $build_dir/reports/6_cts_paths.rpt

# Constraints and supplies
check_endpoints
check_supplies

save_stage 6_cts
