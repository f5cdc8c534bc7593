# rtmr_top placement: port buffers, timing-driven global placement, scan chains, repair and legalisation

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/common/spares.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

# The kit's views go first, so that their units (ps, fF) are the session's.
read_platform_libs slow
read_macro_libs slow
read_db $build_dir/4_pdn.odb
set_dont_use $dont_use_cells
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Port buffers
# Every switching port gets its own buffer, before the SDC holds scan_mode and scan_en by case
# analysis, since buffer_ports skips such inputs.
remove_buffers
buffer_ports

# PHY port buffers
# Flat timing holds each lane's PHY input pins to the slew of a BUFx4 (regular threshold) at the
# lane's own load. The port buffer drives the pin across the 2 um edge margin, and buffer_ports's
# BUFx2 read up to 1.0 ps over at FF. A low-threshold BUFx4f gives about 6 ps at 2 fF in the
# kit's FF tables, against 8.6 for the regular BUFx4.
set phy_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set phy_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match {[ud]s[0-3]_rx_*} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  $buffer swapMaster $phy_buffer
  incr phy_buffers
}
utl::info FLW 36 "$phy_buffers PHY port buffers are BUFx4f."

# Each port buffer starts at its pin and is held there through global placement, so that the
# logic behind it comes toward the edge instead of the buffer going to the logic.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
}

read_constraints $::env(PROJECT_ROOT)/constraints/$level.func.sdc

# The flow leaves the scan enable free, so that repair buffers its net. Sign-off's functional
# mode holds it low.
unset_case_analysis [get_ports scan_en]

# Global placement
# Lanes, SRAMs, clock gates, coordinator registers and port buffers are fixed. The band is mostly
# free, so the target is the density that the logic may reach locally, with room for the one-site
# padding.
global_placement -timing_driven -routability_driven -skip_io -density 0.6 -pad_left 1 -pad_right 1

# Cells placed by hand and port buffers held their logic in place during global placement.
# Repair may now resize them, so all but the clock gates go back to the legaliser, which moves
# them to the nearest legal sites.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Scan chains
# Scan inputs that no lane reads start the top's own four chains. The top's flops sit in the
# south strip, the channels and the band, each clock net in one place, so each clock's flops go in
# bands of eight rows (2.16 um).
set chain_inputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  set lane_fed 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "rtmr_lane"} { set lane_fed 1 }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach load [[scan_net_of $inst Y] getITerms] {
          if {[[[$load getInst] getMaster] getName] eq "rtmr_lane"} { set lane_fed 1 }
        }
      }
    }
  }
  if {!$lane_fed} { lappend chain_inputs $bit }
}
set chain_inputs [lsort -integer $chain_inputs]

stitch_scan_chains $chain_inputs bands 2.16 $build_dir/reports/scan_chains.tsv

# Synthesis names a shared constant net after a port bit that it drives: here the tie-low net of
# scan_out[32] also held the lanes' lane_index bits and the clock generator's core-enable inputs.
# Stitching moves the port to its chain's end, and the tie net keeps the port's name, which
# write_verilog then writes as the port itself: the final netlist joined the chain's end to the
# lanes' lane_index pins (signoff's structure and equiv checks). Such nets are renamed.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port eq "NULL" || [$port getNet] eq $net} continue
  set new_name [string map {[ _ ] {}} [$net getName]]_tie
  utl::info FLW 26 "Net [$net getName] no longer drives its namesake port; renamed $new_name."
  $net rename $new_name
}

# Lane pin buffers
# Flat timing holds each lane pin to the lane SDC: an input to the slew of a BUFx4 at the lane's
# own load, an output to 10 fF. The scan pins run from the south strip and lane_irq and cfg_ack to
# the band, so each such pin gets a buffer beside it on its channel side. An input takes two,
# because a BUFx6f beats the BUFx4 rule only from a sharp input edge (at FF from under about 60 ps),
# and the first one takes the slow wire. The nets between them and the pin are not buffered again.
# The buffers themselves stay free, since repair stops on a load pin that it may not touch.
set pin_inputs {scan_en scan_in*}
set pin_outputs {scan_out* lane_irq cfg_ack}
set pin_first [$db findMaster BUFx4f_ASAP7_75t_L]
set pin_last [$db findMaster BUFx6f_ASAP7_75t_L]
set pin_buffers 0
set pin_held {}

proc pin_matches {pin patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $pin]} { return 1 }
  }
  return 0
}

proc pin_buffer {master name x y side} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set y [expr {$side > 0 ? $y : $y - [$master getHeight]}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::pin_held $net
  return $net
}

foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $lane]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set input [pin_matches $pin $pin_inputs]
    set output [pin_matches $pin $pin_outputs]
    if {!$input && !$output} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set side [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? 1 : -1}]
    set edge [expr {$side > 0 ? [$box yMax] : [$box yMin]}]
    set name [string map {[ _ ] {}} ${lane}_$pin]
    if {$input} {
      set last [pin_buffer $pin_last ${name}_pin $x $edge $side]
      set first [pin_buffer $pin_first ${name}_pre [expr {$x + [$pin_last getWidth]}] $edge $side]
      set between [pin_net ${name}_pre_out]
      set stub [pin_net ${name}_pin_out]
      $iterm disconnect
      [$first findITerm A] connect $net
      [$first findITerm Y] connect $between
      [$last findITerm A] connect $between
      [$last findITerm Y] connect $stub
      $iterm connect $stub
      incr pin_buffers 2
    } else {
      set last [pin_buffer $pin_first ${name}_pin $x $edge $side]
      set stub [pin_net ${name}_pin_in]
      $iterm disconnect
      $iterm connect $stub
      [$last findITerm A] connect $stub
      [$last findITerm Y] connect $net
      incr pin_buffers
    }
  }
}
utl::info FLW 35 "$pin_buffers buffers at lane pins."

# Repeaters across the lanes
# The top places no cell over a lane, so repair can only buffer a net that crosses lanes at its
# ends, and left 140 um of M7 across lanes 2 and 3 on one driver (710 ps of slew at SS). Each net
# whose driver and loads are two or more lanes apart gets a repeater in every channel of ch01 and
# ch23 that it passes (ch12 where it passes no other), halfway across in x. Repair sizes them.
# Regions from south to north: the south strip, ch01, ch12, ch23 and the band.
set region_floor {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  lappend region_floor [[[$block findInst $lane] getBBox] yMin]
}
set region_names {south ch01 ch12 ch23 band}
set region_middle {}
foreach lane {u_lane0 u_lane1 u_lane2} next {u_lane1 u_lane2 u_lane3} {
  lappend region_middle [expr {([[[$block findInst $lane] getBBox] yMax] + [[[$block findInst $next] getBBox] yMin]) / 2}]
}
set region_middle [list 0 {*}$region_middle 0]

proc region_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  set region 0
  foreach floor $::region_floor {
    if {$y >= $floor} { incr region }
  }
  # A lane's pins face the channel on their side of it.
  if {[[[$iterm getInst] getMaster] getName] eq "rtmr_lane"} {
    set box [[$iterm getInst] getBBox]
    set region [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? $region : $region - 1}]
  }
  return $region
}

proc repeater_stops {from to} {
  if {abs($to - $from) < 2} { return {} }
  set step [expr {$to > $from ? 1 : -1}]
  set stops {}
  for {set region [expr {$from + $step}]} {$region != $to} {incr region $step} {
    if {$region in {1 3}} { lappend stops $region }
  }
  if {![llength $stops]} { set stops 2 }
  return $stops
}

set repeater_master [$db findMaster BUFx4f_ASAP7_75t_L]
set repeater_count 0
set repeater_pairs {}

# Loads: {iterm region x}. Moves the loads two or more lanes away from FROM behind repeaters.
proc repeat_net {net driver_x from loads} {
  global repeater_master repeater_count repeater_pairs region_middle
  set groups {}
  foreach load $loads {
    lassign $load iterm region x
    set stops [repeater_stops $from $region]
    if {[llength $stops]} { dict lappend groups [lindex $stops 0] $load }
  }
  dict for {stop group} $groups {
    set load_x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group])}]
    set x [expr {int(($driver_x + $load_x) / 2)}]
    set name lane_repeater_[incr repeater_count]
    set inst [odb::dbInst_create [ord::get_db_block] $repeater_master $name]
    $inst setLocation [expr {$x - [$repeater_master getWidth] / 2}] [lindex $region_middle $stop]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    dict incr repeater_pairs "[lindex $::region_names $from] to [lindex $::region_names $stop]"
    repeat_net $output $x $stop $group
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads {}
  set skip 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]] || [string match ICG* [$master getName]]} { set skip 1 }
    if {[[$iterm getMTerm] getName] in {CLK clk_core clk_half clk_quarter}} { set skip 1 }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list $iterm [region_of $iterm] [lindex [$iterm getAvgXY] 1]]
    }
  }
  if {$skip || $driver eq "" || [llength $loads] > 32} continue
  repeat_net $net [lindex [$driver getAvgXY] 1] [region_of $driver] $loads
}
dict for {pair count} $repeater_pairs {
  utl::info FLW 27 "Repeaters from $pair: $count."
}
utl::info FLW 28 "$repeater_count repeaters across the lanes."

# The nets at the lane pin buffers are held from here, after the repeaters have taken their loads.
foreach net $pin_held { $net setDoNotTouch 1 }

# Spare cells in the top's own area: the band and the channels
# Every tile of about 30 um (7 across, 9 up) that holds one of the top's flops gets a group. The
# channels' registers are sparse, and with 20 flops a tile some of them were 50 um from a spare.
insert_spares 30.0 30.0 1 $build_dir/reports/spares.rpt

# Repair
# scan_mode reaches the clock mux and every tap gate, and each scan input runs from its port
# buffer to its chain's first flop, up to 400 um away in the band. Repair passes over a net that
# case analysis holds, so these are repaired with the constants lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_in*}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_in*}]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
estimate_parasitics -placement

# Legalisation
# Repair aims 10% under the slew limit, because legalising lengthens some of the long
# register-bus nets between the band and the lanes. Slew and capacitance are repaired once more
# after it, 20% under, and the new buffers legalised.
# The detailed placer's mirror pass (optimize_mirroring) is not run: in release 1.1 it mirrored
# 13,340 or 13,339 cells of the lane from one input, so that a build did not repeat.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_in*}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_mode scan_in*}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Placed timing at the slow corner, with derates and uncertainty
report_clock_slack $build_dir/reports/5_place_clocks.rpt
report_cells $build_dir/reports/5_place_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_place_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/5_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/reports/5_place_hold.rpt

# Constraints, macros and supplies
# Endpoints are counted in sign-off's functional mode, with the scan enable held low again. Cells
# added here have their supply pins on no net until global_connect runs again.
set_case_analysis 0 [get_ports scan_en]
check_endpoints
check_macros
global_connect
check_supplies

save_stage 5_place
