# rtmr_lane ECO, after the last reroute: slew at SS by threshold flavour alone

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

open_stage $build_dir/8_eco.odb slow
read_spef $build_dir/8_eco.spef
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/$level.shift.sdc

# The FF rounds repair slew against an FF equivalent of the SS limit, and a wire-dominated net
# can still end a few ps over it at SS once routed. Its driver's lower threshold twin has the same
# footprint, so the wires stay as they are. 315 ps leaves 5 ps under the 320 ps limit.
eco_vt_swap 315 $build_dir/reports/9_eco_swaps.txt
check_supplies
save_stage 9_eco
