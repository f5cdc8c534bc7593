# Hand-off constraints of one mode, and in functional mode the netlists, from the final database

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/final.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

set mode $::env(MODE)
set handoff $build_dir/handoff
file mkdir $handoff

# All three corners, each with the routed parasitics
set corners {slow typical fast}
read_platform_libs $corners
if {[info procs read_macro_libs] ne ""} { read_macro_libs $corners }
read_db $build_dir/final.odb
set routed_spef $build_dir/$::env(ROUTED_STAGE).spef
foreach corner $corners { read_spef -corner $corner $routed_spef }

# Constraints
# The level's SDC sources the sign-off tool's helper for the port delays' reference pins. With
# all corners loaded it picks the register nearest the mean clock arrival at every corner, and
# write_sdc keeps the pin it chose and none of the helper's code, so the result reads alone.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff/$level.$mode.sdc

# Netlists, once
# Taps, fill and decaps are left out of both, as in final.v and in sign-off's own netlists.
if {$mode eq "func"} {
  set physical [physical_only_masters]
  write_verilog -remove_cells $physical $handoff/$level.v
  write_verilog -include_pwr_gnd -remove_cells $physical $handoff/$level.pg.v
}
