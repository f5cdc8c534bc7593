# rtmr_top power grid: rails and straps up to M7 over the lanes' M6 pins, M8 and M9 mesh under the bumps

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

# The kit's views go first, so that their units (ps, fF) are the session's.
read_platform_libs slow
read_macro_libs slow
read_db $build_dir/3_floorplan.odb
set_dont_use $dont_use_cells
proc um {value} { return [ord::dbu_to_microns $value] }

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
set_voltage_domain -power VDD -ground VSS

# Mesh placement
# pdngen's offset places the centre of a pair's first strap. A pair is centred under each bump
# row and column, and the pitch divides the bumps' pitch.
set mesh_pitch [dict get $mesh pitch]
set mesh_width [dict get $mesh width]
set mesh_spacing [dict get $mesh spacing]
set strap_offset [expr {($mesh_width + $mesh_spacing) / 2}]
lassign $bump_origin bump_x0 bump_y0
if {abs(fmod($bump_pitch, $mesh_pitch)) > 1e-6} {
  utl::error FLW 80 "The mesh pitch $mesh_pitch um does not divide the bump pitch $bump_pitch um."
}
set offset_x [expr {fmod($bump_x0 - $strap_offset + 10 * $bump_pitch, $mesh_pitch)}]
set offset_y [expr {fmod($bump_y0 - $strap_offset + 10 * $bump_pitch, $mesh_pitch)}]

# Core grid
# M5 and M6 straps stop at the lanes, whose own grid ends in M6. M7 crosses the
# lanes and picks up their M6 straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $offset_x
# The edge margins beside the lanes are only 2 um wide, too narrow for pdngen to repair, so
# each gets its own M5 and M7 pair at its middle to carry the port buffers' rails up.
set die_width [um [[[ord::get_db_block] getDieArea] xMax]]
set margin_middle [expr {$edge_margin / 2}]
foreach {layer width spacing} {M5 0.12 0.072 M7 0.544 0.352} {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -offset [expr {$margin_middle - ($width + $spacing) / 2}] -pitch [expr {$die_width - 2 * $margin_middle}] \
    -number_of_straps 2
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6
# pdngen's default arrays break the deck's cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their M4 supply pins meet the core's M5 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Lanes
define_pdn_grid -name lane -macro -cells rtmr_lane -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Bump list for sign-off's power sources
# Each bump feeds every M9 strap of its own net that runs under its pad, at three points 6 um
# apart along the strap. A bump with no strap under its pad stops the stage.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set straps($net) [lsort -unique -real $straps($net)]
}
set half_pad [expr {$bump_pad / 2}]
set bumps [open $build_dir/reports/4_pdn_bumps.txt w]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set fed 0
    foreach x $straps($net) {
      if {abs($x - $bump_x) > $half_pad} continue
      foreach dy {-6 0 6} { puts $bumps [format "%s M9 %.3f %.3f" $net $x [expr {$y + $dy}]] }
      incr fed
    }
    if {$fed == 0} { utl::error FLW 81 "No $net strap on M9 under the bump at $bump_x $y um." }
  }
}
close $bumps

save_stage 4_pdn
