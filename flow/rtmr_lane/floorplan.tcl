# rtmr_lane floorplan: outline, rows, tracks, taps and pins

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/pins.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

open_stage $build_dir/2_scan.odb slow
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Outline
# Width in whole sites, and an even number of rows so that both edges are VSS rails: the top
# can then place the lane in R0 or MX on any row pair. The rows stand one row height in from the
# north and south edges, where pdngen would drop the vias of a rail on the die edge, so the
# lane's rows fall on the top's row grid wherever its origin does.
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set width [expr {round($lane_width / $site_width) * $site_width}]
set rows [expr {int(ceil($cell_area / $lane_utilization / $width / $row_height))}]
set rows [expr {$rows + $rows % 2}]

# The outlines of the lane and of the top cap the rows, and utilization then rises above the start
# figure. The repaired RTL of release 2.1 asked for 158 rows, a 43.2 um lane that broke the lane's
# outline and, four times over, the top's.
set outline_rows [expr {int(floor(($lane_outline / $width - 2 * $row_height) / $row_height))}]
set outline_rows [expr {min($outline_rows - $outline_rows % 2, $lane_rows_max)}]
if {$rows > $outline_rows} {
  utl::warn FLW 5 "The start utilization asks for $rows rows; the outlines allow $outline_rows."
  set rows $outline_rows
}
set core_height [expr {$rows * $row_height}]
set height [expr {$core_height + 2 * $row_height}]
utl::info FLW 3 [format "Cell area %.1f um2, outline %.3f x %.3f um, %d rows, utilization %.1f%%." \
  $cell_area $width $height $rows [expr {100 * $cell_area / $width / $core_height}]]

initialize_floorplan -site [$site getName] -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$row_height + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Taps
# A tap every 25 um of each row keeps every cell within the kit's 30 um of one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins
# PHY words on the west (us_*) and east (ds_*) edges, on M4 alone. M4 and M6 tracks differ by 8 nm
# modulo 16 nm, so a mirrored copy in the top could keep only one of the two layers on track.
# On the north edge, which faces
# the channel, the clocks stand together at the middle opposite the clock tap. The register bus,
# scan and the core-domain controls fill the half to their west, the capture records the other
# half. No pin sits on a supply strap of its layer.
set blocked [strap_bands $supply_straps 0 $row_height [expr {max($width, $height)}] 0.1]
set edge_margin 0.5
place_edge_pins [pins_in_bit_order us_*] west {M4} $edge_margin [expr {$height - $edge_margin}] $blocked
place_edge_pins [pins_in_bit_order ds_*] east {M4} $edge_margin [expr {$height - $edge_margin}] $blocked

set middle [expr {$width / 2}]
place_edge_pins {clk_half clk_core clk_quarter} north M5 [expr {$middle - 1.5}] [expr {$middle + 1.5}] $blocked

set west_half [concat \
  [pins_in_bit_order scan_*] \
  [pins_in_bit_order {cfg_* lane_irq}] \
  [pins_in_bit_order {rst_* clk_phase* lane_index* bond_*}]]
place_edge_pins $west_half north M5 2.0 [expr {$middle - 3.0}] $blocked
place_edge_pins [pins_in_bit_order cap_*] north M5 [expr {$middle + 3.0}] [expr {$width - 2.0}] $blocked

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} { utl::error FLW 4 "Pins left unplaced: $unplaced" }

save_stage 3_floorplan
