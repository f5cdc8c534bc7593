# Lane views for the top: the routed lane's abstract and timing view of one corner, into lane/

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

set corner $::env(CORNER)
set lane_build [file dirname $build_dir]/rtmr_lane
set files [list rtmr_lane_$corner.lib rtmr_lane_$corner.clocks]
if {$corner eq "slow"} { lappend files rtmr_lane.lef }

# A view older than the lane's final database belongs to an earlier layout.
file mkdir $lane_views
foreach name $files {
  set view $lane_build/views/$name
  if {![file exists $view]} { utl::error FLW 32 "No routed lane view $view: run the lane's views first." }
  if {[file mtime $view] < [file mtime $lane_build/final.odb]} {
    utl::error FLW 33 "$view is older than the lane's final.odb."
  }
  file copy -force $view $lane_views/$name
}
utl::info FLW 34 "Lane views for $corner: [join $files {, }] from $lane_build/views."
