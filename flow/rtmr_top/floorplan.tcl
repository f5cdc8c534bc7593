# rtmr_top floorplan: outline, lanes, SRAMs, clock taps, coordinators, rows and pins

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

# The kit's views go first, so that their units (ps, fF) are the session's.
read_platform_libs slow
read_macro_libs slow
read_db $build_dir/2_scan.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

proc by_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Sizes
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
proc whole_rows {height} {
  global row_height
  return [expr {int(ceil($height / $row_height - 1e-6)) * $row_height}]
}

set lane_master [$db findMaster rtmr_lane]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set history_master [$db findMaster fakeram_256x128]
set sram_width [um [$history_master getWidth]]
set sram_height [um [$history_master getHeight]]

set south [whole_rows $edge_margin]
dict for {name height} $channel_height { set channel($name) [whole_rows $height] }
set stack_height [expr {$stack_gap * ([llength [by_master fakeram_256x64]] - 1)}]
foreach inst [by_master fakeram_256x64] {
  set stack_height [expr {$stack_height + [um [[$inst getMaster] getHeight]]}]
}
set band [whole_rows [expr {max($sram_height, $stack_height) + 2 * $sram_halo}]]

# Outline
set die_width [expr {round(($lane_width + 2 * $edge_margin) / $site_width) * $site_width}]
set die_height [expr {$south + 4 * $lane_height + $channel(ch01) + $channel(ch12) + $channel(ch23) + $band}]
# The rows stand one row in from the north and south edges, where pdngen would drop the vias of
# a rail on the die edge.
initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl
utl::info FLW 20 [format "Die %.3f x %.3f um, %.3f times as tall as wide, band %.2f um." \
  $die_width $die_height [expr {$die_height / $die_width}] $band]

# SRAMs
set band_y [expr {$die_height - $band}]
set sram_y [expr {$band_y + $sram_halo}]
set history_x [list $edge_margin [expr {$edge_margin + $sram_width + $pair_gap}] \
  [expr {$die_width - $edge_margin - 2 * $sram_width - $pair_gap}] [expr {$die_width - $edge_margin - $sram_width}]]
foreach inst [by_master fakeram_256x128] x $history_x orientation $history_orientation {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
}
set stack_x [expr {$die_width / 2 - $sram_width / 2}]
set stack_y $sram_y
foreach inst [by_master fakeram_256x64] {
  place_macro -macro_name [$inst getName] -location [list $stack_x $stack_y] -orientation $buffer_orientation
  set stack_y [expr {$stack_y + [um [[$inst getMaster] getHeight]] + $stack_gap}]
}

# Rows
# Rows are cut around the SRAMs with their halo while they are the only macros placed, and under
# the lanes with none, since the channels are only a few rows tall. The halo also stays a
# placement blockage.
foreach inst [concat [by_master fakeram_256x128] [by_master fakeram_256x64]] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[um [$box xMin]] - $sram_halo}] [expr {[um [$box yMin]] - $sram_halo}] \
    [expr {[um [$box xMax]] + $sram_halo}] [expr {[um [$box yMax]] + $sram_halo}]]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Lanes
# Lanes 1 and 3 are mirrored so that each pair faces its channel. Each copy moves to the nearest
# position that puts its M4 side pins on the top's M4 tracks and its M5 pins on M5's. That leaves
# a lane up to a few nm off the row grid, so rows are cut around the lanes only after the move.
proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$layer eq "M5" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# Pin centres of INST on each layer, across the layer's direction
proc pin_centres {inst} {
  set centres {M4 {} M5 {}}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {![dict exists $centres $layer]} continue
    set box [$iterm getBBox]
    dict lappend centres $layer [expr {$layer eq "M5" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  }
  return $centres
}

# Shift (dbu) that puts the most of CENTRES on their grids, the smallest of equals
proc best_shift {centres layers} {
  set best {}
  foreach layer $layers {
    lassign [track_grid $layer] origin pitch
    set first [lindex [dict get $centres $layer] 0]
    if {$first eq ""} continue
    set error [expr {($first - $origin) % $pitch}]
    for {set step -3} {$step <= 3} {incr step} {
      set shift [expr {$step * $pitch - $error}]
      set aligned 0
      foreach other $layers {
        lassign [track_grid $other] other_origin other_pitch
        foreach centre [dict get $centres $other] {
          if {($centre + $shift - $other_origin) % $other_pitch == 0} { incr aligned }
        }
      }
      lappend best [list $aligned [expr {abs($shift)}] $shift]
    }
  }
  set best [lsort -integer -index 1 $best]
  return [lindex [lsort -integer -decreasing -index 0 $best] 0 2]
}

set lane_x [expr {($die_width - $lane_width) / 2}]
set lane_y(u_lane0) $south
set lane_y(u_lane1) [expr {$lane_y(u_lane0) + $lane_height + $channel(ch01)}]
set lane_y(u_lane2) [expr {$lane_y(u_lane1) + $lane_height + $channel(ch12)}]
set lane_y(u_lane3) [expr {$lane_y(u_lane2) + $lane_height + $channel(ch23)}]
dict for {name orientation} $lane_orientation {
  place_macro -macro_name $name -location [list $lane_x $lane_y($name)] -orientation $orientation -exact
  set inst [$block findInst $name]
  lassign [$inst getOrigin] x y
  $inst setPlacementStatus PLACED
  set centres [pin_centres $inst]
  $inst setOrigin [expr {$x + [best_shift $centres M5]}] [expr {$y + [best_shift $centres M4]}]
  $inst setPlacementStatus FIRM
}

# Taps
# A tap every 25 um of each row keeps every cell within the kit's 30 um of one. Rows closer than
# 0.1 um to a lane are cut: the routed lane's obstruction reaches 31 nm from its edge, and
# pdngen then dropped every via of the band's first row between the SRAMs (PDN-0195), which
# left its cells off the grid.
# The margin rows also stop one site short of each lane. The lanes sit on the top's pin tracks,
# off its site grid, so rows cut at the last whole site ended 18 nm (west) and 36 nm (east) from
# a lane: the wells, fin ends and M2 rails of the top's edge taps and the lane's then broke
# WELL.S.2, FIN.S.1 and M2.S.6 along every lane edge.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.054 -halo_width_y 0.1

# Cells placed by hand
# Each takes its row's orientation and the first free sites from the given point eastward, and
# stays put from here on.
set row_orientation {}
foreach row [$block getRows] { dict set row_orientation [lindex [$row getOrigin] 1] [$row getOrient] }
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { lappend occupied [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend occupied [$blockage getBBox] }
proc place_cell {inst x y} {
  global row_orientation occupied site_width
  set x [dbu [expr {round($x / $site_width) * $site_width}]]
  set y [dbu $y]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $occupied {
      if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
        set x [expr {[$box xMax] + [dbu $site_width] - ([$box xMax] % [dbu $site_width])}]
        set moved 1
      }
    }
  }
  $inst setLocationOrient [dict get $row_orientation $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend occupied [$inst getBBox]
  return [expr {[um [expr {$x + $width}]] + $site_width}]
}

# Clock taps
# A gate that drives a lane's clock pin belongs to that pair's channel and stands under the
# middle of the lanes' clock pins. The other gates form the tap at the foot of the band, just
# west of the sideband SRAMs.
proc gate_tap {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { return band }
  foreach load [$net getITerms] {
    set name [[$load getInst] getName]
    if {$name in {u_lane0 u_lane1}} { return ch01 }
    if {$name in {u_lane2 u_lane3}} { return ch23 }
  }
  return band
}
set tap_y(ch01) [expr {$lane_y(u_lane0) + $lane_height}]
set tap_y(ch23) [expr {$lane_y(u_lane2) + $lane_height}]
set tap_y(band) $band_y
set tap_x(ch01) [expr {$die_width / 2 - 2.0}]
set tap_x(ch23) $tap_x(ch01)
set tap_x(band) [expr {$stack_x - $sram_halo - 5.0}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set tap [gate_tap $inst]
  set tap_x($tap) [place_cell $inst $tap_x($tap) [expr {[whole_rows $tap_y($tap)] + $row_height}]]
  utl::info FLW 21 "Clock gate [$inst getName] at tap $tap."
}

# Scan clock mux
# The cells that take clk_core stand at the southwest corner beside the pin.
set x $edge_margin
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} { set x [place_cell $inst $x $row_height] }
}

# Coordinators
# Each port's coordinator sits in the channel between its two lanes, where their bonding pins
# are. Flat synthesis keeps the hierarchy in register names only, so the registers are lined up
# in the channel's middle rows and global placement draws the gates between them after.
foreach coordinator {u_bond0 u_bond1} tap {ch01 ch23} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match "$coordinator\[./\]*" [$inst getName]]} { lappend registers $inst }
  }
  set width 0.0
  foreach inst $registers { set width [expr {$width + [um [[$inst getMaster] getWidth]] + $site_width}] }
  set row_length [expr {$lane_width / 2}]
  set x0 [expr {round(($die_width / 2 - min($width, $row_length) / 2) / $site_width) * $site_width}]
  set x $x0
  set row 5
  foreach inst $registers {
    if {$x + [um [[$inst getMaster] getWidth]] > $x0 + $row_length} {
      set x $x0
      incr row
    }
    set x [place_cell $inst $x [expr {[whole_rows $tap_y($tap)] + $row * $row_height}]]
  }
  utl::info FLW 22 "Coordinator $coordinator: [llength $registers] registers in $tap."
}

# PHY pins
# Each PHY port lies on the die edge level with the lane pin that it feeds, on the same layer,
# so that its buffer and wire stay in the edge margin.
set aligned 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(us|ds)[0-3]_} $name] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "rtmr_lane"} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set rect [$iterm getBBox]
    set y [um [expr {([$rect yMin] + [$rect yMax]) / 2}]]
    set x [expr {[string match us* $name] ? 0.0 : $die_width}]
    set width [um [$layer getWidth]]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size [list 0.24 $width] \
      -force_to_die_boundary
    incr aligned
    break
  }
}
utl::info FLW 23 "$aligned PHY pins level with their lane pins."

# Other pins
# Phase outputs at the middle of the west and east edges, the register port and sideband over
# the band's middle, clocks, resets and scan at the west end of the south edge.
set middle [expr {$die_height / 2}]
set north {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(axi_|irq|clk_phase_north|sbrx|sbtx)} $name]} { lappend north $name }
  if {[regexp {^(scan_|rst_)} $name]} { lappend south_pins $name }
}
set_io_pin_constraint -pin_names {clk_phase_west[0] clk_phase_west[1]} -region left:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names {clk_phase_east[0] clk_phase_east[1]} -region right:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names $north -region top:[expr {$die_width / 2 - 40}]-[expr {$die_width / 2 + 40}]
set_io_pin_constraint -pin_names $south_pins -region bottom:3-30
place_pin -pin_name clk_core -layer M5 -location {1.0 0} -pin_size {0.024 0.24} -force_to_die_boundary
# No pin stands over an SRAM, whose halo reaches the north edge and leaves no row for its buffer.
set excluded {}
foreach inst [concat [by_master fakeram_256x128] [by_master fakeram_256x64]] {
  set box [$inst getBBox]
  lappend excluded -exclude top:[expr {[um [$box xMin]] - $sram_halo}]-[expr {[um [$box xMax]] + $sram_halo}]
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.2 {*}$excluded

check_macros

save_stage 3_floorplan
