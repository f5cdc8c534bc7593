# rtmr_top ECO, after the last reroute: slew at SS by threshold flavour alone

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

# The slow corner alone, as in the first round
define_corners slow
foreach file [concat [liberty_files slow] [macro_liberty_files slow]] { read_liberty -corner slow $file }
read_db $build_dir/8_eco.odb
set_dont_use $dont_use_cells
read_spef -corner slow $build_dir/8_eco.spef
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]

# The FF rounds repair slew against an FF equivalent of the SS limit, and a wire-dominated net
# can still end a few ps over it at SS once routed (two pins at 321 and 329 ps in a trial top).
# Its driver's lower threshold twin has the same footprint, so the wires stay as they are. 315 ps
# leaves 5 ps under the 320 ps limit.
eco_vt_swap 315 $build_dir/reports/9_eco_swaps.txt
check_supplies
save_stage 9_eco
