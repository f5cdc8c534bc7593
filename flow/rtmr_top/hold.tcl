# rtmr_top hold repair at FF, with the fast corner alone

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

# With the slow corner loaded too, clk_half and clk_quarter would carry the slow latency up to
# their gates here, which read FF hold on their captures 100 ps low.
define_corners fast
foreach file [concat [liberty_files fast] [macro_liberty_files fast]] { read_liberty -corner fast $file }
read_db $build_dir/6_1_tree.odb
set_dont_use $dont_use_cells
set_platform_rc
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/$level.func.sdc

# Scan enable, timed for repair as in the tree stage
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
estimate_parasitics -placement

# Repair
# The margin covers the estimate against extraction, as in the lane's routing stage. Scan inputs
# take the smaller margin, because a chain runs between neighbouring flops of one branch.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin 16
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin 8
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# Legalisation
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

report_corner_slack $build_dir/reports/6_hold_slack.rpt fast
report_cells $build_dir/reports/6_hold_cells.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/reports/6_hold_paths.rpt

check_endpoints
check_supplies
save_stage 6_cts
