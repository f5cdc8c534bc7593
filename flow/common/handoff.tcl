# Hand-off constraints of one mode at one corner, and in functional mode at the slow corner the
# netlists, from the final database

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/final.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $build_dir/handoff
file mkdir $handoff

# The kit's clock gates carry their falling CLK-to-GCLK arc under a condition that, with the gate
# held open in shift mode, disables the default arc too, so the shift clocks would start at the
# gates. Sign-off reads a copy without that condition, and so does this session, since the
# helper ranks the registers by their clock arrival.
proc mended_liberty {file folder} {
  if {![string match *_SEQ_* [file tail $file]]} { return $file }
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} { return $file }
  file mkdir $folder
  set mended $folder/[file tail $file]
  set out [open $mended w]
  puts -nonewline $out $text
  close $out
  return $mended
}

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
