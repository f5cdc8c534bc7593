# Flat timing of rtmr_top with every lane copy as its own netlist and parasitics

# Inputs
set root [file normalize [file dirname [info script]]/..]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set out_dir $::env(FLAT_OUT)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set unannotated_limit 10
file mkdir $out_dir

# Every copy reads the shared lane SPEF unless FLAT_SPEF_<copy> names another file.
set copies {u_lane0 u_lane1 u_lane2 u_lane3}
foreach copy $copies {
  set copy_spef($copy) $::env(FLAT_LANE_SPEF)
  if {[info exists ::env(FLAT_SPEF_$copy)]} { set copy_spef($copy) $::env(FLAT_SPEF_$copy) }
}

set needed [list $lane_netlist $top_netlist {*}[lmap copy $copies { set copy_spef($copy) }]]
if {!$development} { lappend needed $top_spef }
foreach file $needed {
  if {![file readable $file]} { error "missing input $file" }
}

# Libraries
# The platform file is written for openroad, so sta gets a quiet suppress_message.
if {![info exists ::env(LEVEL)]} { set ::env(LEVEL) rtmr_top }
if {[info commands suppress_message] eq ""} { proc suppress_message {tool id} { suppress_msg $id } }
source $root/flow/common/platform.tcl
foreach file [liberty_files $corner] { read_liberty $file }
# The SRAMs have a typical view only, which every corner reads.
foreach sram {fakeram_256x128 fakeram_256x64} { read_liberty $library_dir/$sram.lib }

# Netlists
read_verilog $lane_netlist
read_verilog $top_netlist
link_design rtmr_top

# Parasitics
if {[file readable $top_spef]} {
  read_spef $top_spef
} elseif {$development} {
  puts "DEVELOPMENT: no top parasitics, top nets are timed without wire"
}
foreach copy $copies { read_spef -path $copy $copy_spef($copy) }

# Constraints
# The tree is built, so at_mean_arrival in the SDC takes its reference pins from the propagated clocks.
set clock_tree_built 1
set here [pwd]
cd $root
source $root/constraints/rtmr_top.$mode.sdc
cd $here
set_propagated_clock [all_clocks]

# Shift mode holds scan_mode at 1, and with their test enable held at 1 the tap gates pass no edge
# in OpenSTA. The shift clocks then started at the gates, 350 ps early at SS, and the scan pins'
# budgets with them (-232 ps of hold on rst_core_n). scan_mode is freed here: the shift SDC puts no
# clock on clk_core, so the clock mux passes scan_clk alone, and the budgets follow the
# propagated arrival of their reference pins.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}

# Unannotated nets
# OpenSTA lists each driver after its count, with its missing loads indented below it. Without the
# top parasitics the count is only printed.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set file [open $out_dir/annotation.rpt]
# Spare cells' outputs are open, in the top and in each lane, so they are drivers without a net and
# count apart.
set spare_outputs 0
set unannotated [lmap line [split [read $file] \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  if {[regexp {(^|/)spare_[0-9]+_[A-Za-z0-9]+/[A-Z]+$} $driver]} {
    incr spare_outputs
    continue
  }
  set driver
}]
close $file
puts "drivers with missing parasitics: [llength $unannotated], spare cells' open outputs apart: $spare_outputs"
if {$development} {
  puts "DEVELOPMENT: annotation not checked"
} elseif {[llength $unannotated] > $unannotated_limit} {
  error "[llength $unannotated] drivers with missing parasitics (limit $unannotated_limit), see $out_dir/annotation.rpt"
}

if {[info exists flat_load_only]} return

# Summary
set summary {}
foreach {side name} {max setup min hold} {
  set worst_path [find_timing_paths -path_delay $side -sort_by_slack]
  if {![llength $worst_path]} { error "no $name check is timed" }
  set worst [get_property [lindex $worst_path 0] slack]
  set failing [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
  lappend summary [list $name [format %.1f $worst] [format %.1f $total] [llength $failing]]
}
set file [open $out_dir/summary.txt w]
foreach row $summary { puts $file [join $row \t] }
close $file

# Worst paths of each clock
set report $out_dir/paths.rpt
set file [open $report w]
puts $file "flat timing, mode $mode, corner $corner"
close $file
foreach clock [get_clocks *] {
  foreach side {max min} {
    set file [open $report a]
    puts $file "\n==== [get_name $clock], [dict get {max setup min hold} $side]"
    close $file
    report_checks -path_delay $side -to $clock -group_path_count 3 -fields {slew cap fanout} \
      -digits 1 >> $report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_clock_properties > $out_dir/clocks.rpt
puts "FLAT [join [lmap row $summary { join $row " " }] " | "]"
