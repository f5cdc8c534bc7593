# rtmr_top outline, macro, channel and supply plan, read by every stage of the top

# Macro views
# The lane's abstract and timing views are written from its placed database into lane/.
set lane_views $build_dir/lane
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_256x64.lef \
  $lane_views/rtmr_lane.lef]

# The SRAMs have a typical view only, which serves every corner (an estimate).
proc macro_liberty_files {corner} {
  global platform_dir lane_views
  return [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib \
    $lane_views/rtmr_lane_$corner.lib]
}

# Later stages take the macros' LEFs from the database.
proc read_macro_lefs {} {
  global macro_lefs
  foreach file $macro_lefs { read_lef $file }
}

proc read_macro_libs {corners} {
  foreach corner $corners {
    foreach file [macro_liberty_files $corner] {
      if {[llength $corners] == 1} { read_liberty $file } else { read_liberty -corner $corner $file }
    }
  }
}

# Outline (um)
# The lanes span the die between edge margins that hold the top's port buffers. Channel and band
# heights are rounded up to whole rows.
set edge_margin 2.0
# ch01 and ch23 carry the east-west wiring of the buses between both facing lanes and the band: at
# 4 um global routing kept 7 overflows in ch23 and beside lane 1, and at 6 um none. ch12 lies
# between two pinless lane edges and holds a clock trunk buffer. Six rows there leave the top's
# free area as it was before the lanes grew to 46.4 um.
set channel_height {ch01 6.0 ch12 1.5 ch23 6.0}
set lane_orientation {u_lane0 R0 u_lane1 MX u_lane2 R0 u_lane3 MX}

# North band
# As tall as an upright 256x128 SRAM with its halo on both sides. The history SRAMs stand in two
# pairs, pin edges facing a shared gap for their logic and hold buffers. The sideband SRAMs are
# stacked at the middle with their pins to the west.
set sram_halo 1.0
set pair_gap 20.0
# The sideband SRAMs stand 1 um apart: abutting, the router left an M4 spacing marker between the
# upper one's lowest west-edge pin and the lower one's obstruction.
set stack_gap 1.0
set history_orientation {MY R0 MY R0}
set buffer_orientation R0

# Routing
# M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7

# Supply mesh (um)
# Bumps stand on a 40 um checkerboard from 24 um in from the west edge and 25 um above the south
# edge, VDD where column and row numbers add up to an even number. The grid does not move with
# the lane's size, so sign-off's list of sources stays valid. A VDD and VSS pair of M8 and M9
# straps is centred under every bump row and column, and the pairs repeat every 5 um, eight to a
# bump pitch. With one pair every 20 um (1.6 um straps) sign-off read 2.21% (VDD) and 2.80% (VSS)
# of static drop, most of it in M9 and M8 (0.4 ohm a square) between the bumps and the lanes'
# middles. Straps are at most 2 um wide on M8 and M9, and 1.1 um apart keeps them clear of the
# 1 um spacing between wide shapes. A bump's pad is taken as 12 um square: it feeds each strap of
# its net that runs within 6 um of its centre, at three points 6 um apart.
set bump_pitch 40.0
set bump_rows 6
set bump_columns 5
set bump_origin {24.0 25.0}
set bump_pad 12.0
set mesh {width 1.4 spacing 1.1 pitch 5.0}

# Slack by corner for the stages that load one corner at a time: each divided clock's latency at
# FF would otherwise carry the slow delays up to its gate.
proc report_corner_slack {file corner} {
  set out [open $file w]
  puts $out [format "%-6s %-6s %10s %12s %10s" corner check "WNS (ps)" "TNS (ps)" failing]
  set worst_slack {}
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    set worst [get_property [lindex $ends 0] slack]
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack >= 0} break
      set total [expr {$total + $slack}]
      incr failing
    }
    puts $out [format "%-6s %-6s %10.1f %12.1f %10d" $corner $check $worst $total $failing]
    dict set worst_slack $check $worst
  }
  close $out
  return $worst_slack
}
