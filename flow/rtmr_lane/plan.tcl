# rtmr_lane outline and supply plan, read by the floorplan and power grid stages

# Outline
# The lane spans the die between the top's 2 um edge margins. Its height follows from the cell
# area after scan at the starting utilization, up to the specification's outline of 9,900 um2.
set lane_width 204.0
set lane_utilization 0.57
set lane_outline 9900.0
# The top's outline must stay within 1.4 times as tall as wide, and at this width four lanes of
# more than 170 rows break that, so the lane stops there and starts denser.
set lane_rows_max 170

# Supply straps (um). The M6 straps are the lane's supply pins, and the top reaches them from M7.
# The first M5 strap stands 2 um in from the west edge so that no via stack meets the M4 pins.
set supply_straps {
  M5 {direction vertical width 0.12 spacing 0.072 pitch 5.4 offset 2.0}
  M6 {direction horizontal width 0.288 spacing 0.096 pitch 5.4 offset 2.0}
}
