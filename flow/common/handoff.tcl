# Hand-off constraints of one mode at one corner, and in functional mode at the slow corner the
# netlists, from the final database

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/final.tcl
source $::env(PROJECT_ROOT)/flow/common/liberty.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $build_dir/handoff
file mkdir $handoff

# This corner alone, with the routed parasitics, as in sign-off's session of the corner
foreach file [liberty_files $corner] { read_liberty [mended_liberty $file $build_dir/handoff_liberty] }
if {[info procs read_macro_libs] ne ""} { read_macro_libs $corner }
read_db $build_dir/final.odb
read_spef $build_dir/$::env(ROUTED_STAGE).spef

# Constraints
# The level's SDC sources the sign-off tool's helper for the port delays' reference pins. In a
# session of one corner it picks the register nearest the mean clock arrival at that corner, as
# sign-off does; with several corners loaded it would pick one register for all of them. write_sdc
# keeps the pin it chose and none of the helper's code, so the result reads alone.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff/$level.$mode.[dict get $corner_suffix $corner].sdc

# Netlists, once
# Taps, fill and decaps are left out of both, as in final.v and in sign-off's own netlists.
if {$mode eq "func" && $corner eq "slow"} {
  set physical [physical_only_masters]
  write_verilog -remove_cells $physical $handoff/$level.v
  write_verilog -include_pwr_gnd -remove_cells $physical $handoff/$level.pg.v
}
