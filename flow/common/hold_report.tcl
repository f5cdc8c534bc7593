# Hold endpoints of one mode at FF on a level's final extraction

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/liberty.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
if {[file exists $::env(PROJECT_ROOT)/flow/$level/plan.tcl]} { source $::env(PROJECT_ROOT)/flow/$level/plan.tcl }

set mode $::env(MODE)
foreach file [liberty_files fast] { read_liberty [mended_liberty $file $build_dir/eco_liberty] }
if {[info procs read_macro_libs] ne ""} { read_macro_libs fast }
read_db $build_dir/9_eco.odb
read_spef $build_dir/8_eco.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
report_hold_endpoints $build_dir/reports/8_eco_hold_final_$mode.tsv 100000
