# rtmr_top routing: global route with setup repair at SS, then detailed route, signals on M2 to M7

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

# The slow corner alone, as in the tree stage. Hold was repaired at FF after the tree, with a
# margin for routing, and the routed database is judged at FF by sign-off.
define_corners slow
foreach file [concat [liberty_files slow] [macro_liberty_files slow]] { read_liberty -corner slow $file }
read_db $build_dir/6_cts.odb
set_dont_use $dont_use_cells
set_platform_rc
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/$level.func.sdc

# The scan enable stays held low here. Its tree was built at placement and its hold repaired
# after the tree; timed on clk_core at global route, its 270 um run from the south-west corner
# to the band read 790 ps short, against the 10 ns that shift mode gives it.

# Slew repair
# The hold buffers on the scan_en branches and the routed wire took its SE pins to 924 ps against
# the 320 ps limit when this stage repaired timing alone. Repair passes over nets that case
# analysis holds, so the scan pins' constants are lifted for it. It runs on placement parasitics
# ahead of global routing, 30% under the limit: on global-route parasitics, repair_design stopped
# with GRT-0232 both inside and outside an incremental route, although the route had no overflow.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
detailed_placement
check_placement -verbose
global_connect

# Global route
# Over a lane only M7 is open. The global router closes a free top layer between a macro's
# obstructions and the end of the layer range, which left no vertical capacity over the lanes
# and 96,788 overflows in five iterations. With M8 in the range at no capacity, M7 stays open
# there and no signal takes M8. Detailed routing ends at M7.
# Every net between the lanes' inner edges and the band crosses lanes on M7 alone, and all four
# lanes' buses cross lane 3. With 4 um channels, 0.25 on M2 to M6 and 0.1 on M7 left 230
# overflows after 100 extra iterations, and 0.15 and 0.05 left seven. With 6 um channels both
# 0.15 and 0.05 and 0.10 and 0 left none; the second gave 8% less wire and +27 ps of setup after
# repair, against +1 ps.
set_routing_layers -signal M2-M8 -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# Clock nets first
# The tree stage balances the tree on placement estimates, and the router then treated its upper
# nets like any signal. In release 2.1 the north gates stand west of the sideband SRAM stack and
# half their loads east of it, where M6 is the only free layer and carries the SRAMs' signals.
# The congestion iterations sent clk_half_north up and over the stack's top end: 157 um of wire
# for a 73 um box, 29.3 fF and 194 ps of slew at the gate, and the band's clk_half registers
# 60 ps later than the tree stage had them. clk_core_north took 64 um for 25, and a build of the
# repaired RTL sent the ch12 to ch23 trunk 21 um off its M7 track.
# The nets above the leaves are therefore routed alone first, in a session of their own, since a
# net list given to the global router stays for the whole session. A net whose guides from the
# full route are longer than its own by more than 5% and 2 um then takes its own ahead of
# detailed routing. The full route keeps a tenth of M2 to M6 free, which is room for the few
# nets that come back onto their direct paths.
# In a first trial every net took its own guides. The trunk from ch01 to ch12 then ran between
# two signals on the neighbouring M7 tracks for 44 um (13.0 fF against 6.1), and the taps beyond
# it landed about 7 ps later against tap01. Where the full route did not detour, its guides keep
# the net in a gcell that the other nets left room in. Room for the clock nets was also tried as
# region adjustments along their own guides, but the router then read M5 at almost five times
# its tracks.

# Nets whose every load is the clock input of a tree buffer, a tap gate or a lane
proc upper_clock_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set loads 0
    set upper 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getName] eq "rtmr_lane"} {
        set upper [expr {$pin in {clk_core clk_half clk_quarter}}]
      } else {
        set upper [expr {[regexp {^(ctree_|ctrunk_|u_[a-z0-9]+_gate_)} [$inst getName]] && $pin in {A CLK}}]
      }
      if {!$upper} break
    }
    if {$loads && $upper} { lappend names [$net getName] }
  }
  return $names
}

set clock_nets [upper_clock_nets]
set file [open $build_dir/7_0_clock_nets.txt w]
puts $file [join $clock_nets "\n"]
close $file
write_db $build_dir/7_0_clock.odb
set ::env(CLOCK_DATABASE) $build_dir/7_0_clock.odb
set ::env(CLOCK_NETS) $build_dir/7_0_clock_nets.txt
set ::env(CLOCK_GUIDES) $build_dir/7_0_clock_guides.txt
set ::env(CLOCK_SIGNAL_LAYERS) M2-M8
set ::env(CLOCK_ADJUSTMENTS) {M2-M6 0.10 M7 0.0 M8 1.0}
exec openroad -exit -no_init -threads $::env(NUM_CORES) -log $build_dir/logs/clock_guides.log \
  $::env(PROJECT_ROOT)/flow/common/clock_guides.tcl >& $build_dir/logs/clock_guides.out
file delete $build_dir/7_0_clock.odb

set clock_guides {}
set file [open $build_dir/7_0_clock_guides.txt]
while {[gets $file line] >= 0} { dict lappend clock_guides [lindex $line 0] [lrange $line 1 end] }
close $file
utl::info FLW 80 "[dict size $clock_guides] of [llength $clock_nets] upper clock nets routed alone first."

# A net takes its own guides where the full route's are clearly longer and every pin still lies
# in its own.
proc restore_clock_guides {guides} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set kept 0
  dict for {name records} $guides {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set covered 1
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set inside 0
      foreach record $records {
        lassign $record layer via x0 y0 x1 y1
        if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} { set inside 1; break }
      }
      if {!$inside} { set covered 0; break }
    }
    if {!$covered} {
      utl::warn FLW 82 "Net $name keeps the full route's guides: a pin has left its own."
      continue
    }
    set full 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq [$guide getViaLayer]} { incr full [expr {max([$box dx], [$box dy])}] }
    }
    set own 0
    foreach record $records {
      lassign $record layer via x0 y0 x1 y1
      if {$layer eq $via} { incr own [expr {max($x1 - $x0, $y1 - $y0)}] }
    }
    if {$full <= $own * 1.05 + [ord::microns_to_dbu 2]} continue
    $net clearGuides
    foreach record $records {
      lassign $record layer via x0 y0 x1 y1 congested on_pin jumper
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $on_pin
      $guide setIsJumper $jumper
    }
    incr kept
  }
  utl::info FLW 83 "$kept upper clock nets take their own guides, the rest keep the full route's."
}

global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $build_dir/reports/7_global_route_slack.rpt slow

# Timing repair on global-route parasitics
# Setup, and hold at SS, which this session reads as sign-off does. Hold at FF was repaired after
# the tree with a margin for routing. The hold margin at SS is 12 ps, since 8 left one endpoint
# 0.8 ps short after detailed routing.
global_route -start_incremental
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 12
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_repair.rpt
global_connect
check_supplies
estimate_parasitics -global_routing
restore_clock_guides $clock_guides

set worst_slack [report_corner_slack $build_dir/reports/7_global_route_repaired_slack.rpt slow]
report_cells $build_dir/reports/7_global_route_cells.rpt
save_stage 7_1_global_route

# Judgement at global route
if {[dict get $worst_slack setup] < -10 || [dict get $worst_slack hold] < 0} {
  utl::error FLW 97 "Timing at global route is not near closure at SS: $worst_slack."
}

# Detailed route
# M8 had no capacity in global routing, so no guide reaches it. Detailed routing ends at M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/reports/7_route_drc.rpt]} {
  set drc [open $build_dir/reports/7_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
utl::info FLW 98 "Detailed routing left $markers DRC markers."
save_stage 7_route

# Timing on extracted parasitics
# The database is saved ahead of this, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
read_spef -corner slow $build_dir/7_route.spef

set_case_analysis 0 [get_ports scan_en]
report_corner_slack $build_dir/reports/7_route_slack.rpt slow
report_clock_slack $build_dir/reports/7_route_clocks.rpt
report_clock_latency -scenes slow -digits 1 >> $build_dir/reports/7_route_clocks.rpt
report_clock_skew -setup -scenes slow -digits 1 >> $build_dir/reports/7_route_clocks.rpt
report_cells $build_dir/reports/7_route_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_route_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/reports/7_route_paths.rpt

check_endpoints
check_supplies
