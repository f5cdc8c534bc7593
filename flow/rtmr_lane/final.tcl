# rtmr_lane final: fill, database, netlist, DEF and GDS, from the database after the ECO

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/final.tcl

read_db $build_dir/9_eco.odb
write_final

lassign [platform_cell_views] lefs gds_files
stream_gds $build_dir/final.def $build_dir/final.gds $lefs $gds_files
