# Hand-off views of a routed level: abstract LEF, netlist, SPEF and SDC, and the Liberty of one corner

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_insertion.tcl

set corner $::env(CORNER)
set views $build_dir/views
file mkdir $views

# One corner a session: with several loaded, write_timing_model gives every view the slow
# corner's clock-to-output.
read_platform_libs $corner
if {[info procs read_macro_libs] ne ""} { read_macro_libs $corner }
read_db $build_dir/final.odb

# Constraints
# The timing view takes the level's own SDC less its set_driving_cell, because write_timing_model
# counts the clock port's driving cell into every arc (25 ps) that the parent's tree already gives.
set source [open $::env(PROJECT_ROOT)/constraints/$level.func.sdc]
set sdc [read $source]
close $source
set filtered [open $views/$level.views.sdc w]
foreach line [split $sdc \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $filtered $line }
}
close $filtered

set ::clock_tree_built 1
read_sdc $views/$level.views.sdc
set_propagated_clock [all_clocks]
# Parasitics of the routed stage that the final database was filled from (ROUTED_STAGE)
set routed_spef $build_dir/$::env(ROUTED_STAGE).spef
read_spef $routed_spef

# Timing view
# Port budgets in the SDC count from the registers' mean arrival, but the model carries no source
# latency, since the parent's own tree comes in front of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
# Insertion of each clock at its registers, for the parent's tree
write_clock_insertion $views/${level}_$corner.clocks $corner

# Abstract, netlist, parasitics and constraints, once
if {$corner eq "slow"} {
  set die [[ord::get_db_block] getDieArea]
  set extent [[ord::get_db_block] getBBox]
  if {[$extent xMin] < [$die xMin] || [$extent yMin] < [$die yMin] || [$extent xMax] > [$die xMax] \
      || [$extent yMax] > [$die yMax]} {
    utl::error FLW 31 "The layout reaches beyond its outline, so its abstract would too."
  }
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  file copy -force $build_dir/final.v $views/$level.v
  file copy -force $routed_spef $views/$level.spef
  file copy -force $::env(PROJECT_ROOT)/constraints/$level.func.sdc $views/$level.sdc
}
