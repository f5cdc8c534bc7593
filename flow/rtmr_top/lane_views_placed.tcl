# Lane views for the top: abstract LEF and the timing view of one corner, from the placed lane

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_insertion.tcl

set corner $::env(CORNER)
open_stage $::env(LANE_DATABASE) $corner
set_platform_rc
file mkdir $lane_views

# Constraints
# The view is written from the lane's own SDC less its set_driving_cell: write_timing_model
# counts the clock port's driving cell into every arc (25 ps), which the top's own tree and
# port buffers already give.
set source [open $::env(PROJECT_ROOT)/constraints/rtmr_lane.func.sdc]
set filtered [open $lane_views/rtmr_lane.views.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $filtered $line }
}
close $source
close $filtered
read_sdc $lane_views/rtmr_lane.views.sdc
estimate_parasitics -placement

# Abstract
# Written from the lane as placed, ahead of the tree below. That tree is not legalised, and
# write_abstract_lef widens the obstructions to the block's bounding box, so one buffer beyond
# the south edge put them 0.56 um over a mirrored lane's north edge and into the rows there.
set die [[ord::get_db_block] getDieArea]
set extent [[ord::get_db_block] getBBox]
if {[$extent xMin] < [$die xMin] || [$extent yMin] < [$die yMin] || [$extent xMax] > [$die xMax] \
    || [$extent yMax] > [$die yMax]} {
  utl::error FLW 31 "The placed lane reaches beyond its outline, so its abstract would too."
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $lane_views/rtmr_lane.lef
}

# Before the lane's clock tree is built, one buffer drives thousands of flops, which would enter
# the view as several ns of clock-tree path. The session then builds a tree of its own in memory,
# so that the view carries an insertion delay of the size the lane will have. Nothing is saved.
set untreed 0
foreach clock_port {clk_core clk_half clk_quarter} {
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getITerms]] > 100} { set untreed 1 }
  }
  if {[llength [$net getITerms]] > 100} { set untreed 1 }
}
if {$untreed} {
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  utl::info FLW 30 "The lane has no clock tree yet; its view carries a tree built for it here."
}

# Timing view
# The model carries no source latency: the top's own tree comes in front of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rtmr_lane_$corner $lane_views/rtmr_lane_$corner.lib
write_clock_insertion $lane_views/rtmr_lane_$corner.clocks $corner
