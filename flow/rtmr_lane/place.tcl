# rtmr_lane placement: timing-driven global placement, repair and legalisation at the slow corner

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/common/spares.tcl

open_stage $build_dir/4_pdn.odb slow
set_platform_rc
set_routing_layers -signal M2-M6 -clock M2-M6

# Port buffers
# Synthesis buffers go, so that repair buffers for the placement. Every switching port gets its
# own buffer, before the SDC holds scan_en by case analysis, since buffer_ports skips such inputs.
remove_buffers
buffer_ports

read_constraints $::env(PROJECT_ROOT)/constraints/$level.func.sdc

# Sign-off's functional mode holds the scan enable low. The flow times it on clk_core instead, so
# that repair builds a shallow tree for its fanout, where an untimed net gets a chain of buffers.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0 [get_ports scan_en]

# Global placement
# One site of padding on each side of every cell, and 10% above what the padded cells fill
set density [expr {min(0.9, [core_utilization 1] + 0.1)}]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# Scan chains
# Eight chains, each clock's flops in 8 um columns from west to east. The lane's three clocks
# share its whole area, so a chain changes clock only where one clock's flops run out.
stitch_scan_chains {0 1 2 3 4 5 6 7} columns 8.0 $build_dir/reports/scan_chains.tsv

# Spare cells, after the chains, so that no chain takes a spare flop
# Tiles of 18.5 x 14.1 um (11 across, 3 up) give 33 groups, about 1% of the lane's cells, and put
# every register within about 12 um of a group.
insert_spares 18.5 14.2 8 $build_dir/reports/spares.rpt
estimate_parasitics -placement

# Repair
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
estimate_parasitics -placement

# Legalisation
# The detailed placer's mirror pass (optimize_mirroring) is not run: in release 1.1 it mirrored
# 13,340 or 13,339 cells from one input, so that a build did not repeat.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Placed timing at the slow corner, with derates and uncertainty, in sign-off's functional mode
set_case_analysis 0 [get_ports scan_en]
report_clock_slack $build_dir/reports/5_place_clocks.rpt
report_cells $build_dir/reports/5_place_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_place_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/5_place_paths.rpt

# Constraints and supplies
# Cells added by repair have their supply pins on no net until global_connect runs again.
check_endpoints
global_connect
check_supplies

save_stage 5_place
