# Scan chain stitching by location, after global placement

proc scan_net_of {inst pin} { return [[$inst findITerm $pin] getNet] }

proc scan_new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrigin {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# A synchroniser's first stage takes its D from an input port, directly or through the port's
# buffer. Port registers of the lane match too, which does no harm.
proc scan_first_stage {flop} {
  if {[string match *sync_first* [$flop getName]]} { return 1 }
  set net [scan_net_of $flop D]
  foreach depth {0 1} {
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [scan_net_of $driver A]
  }
  return 0
}

# Flop order
# Flops are taken clock net by clock net, since each clock net is one tree after clock tree
# synthesis, and the groups follow each other from south to north by their centres. Within a
# group, flops go in strips of STRIP um, across the level (columns, for a wide block) or along it
# (bands), snaking so that each strip starts where the last one ended.
proc scan_flop_order {strips strip} {
  set block [ord::get_db_block]
  set width [expr {round($strip * [$block getDbUnitsPerMicron])}]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend groups [[scan_net_of $inst CLK] getName] $inst
  }

  set centres {}
  dict for {clock members} $groups {
    set ys [lmap inst $members { lindex [$inst getOrigin] 1 }]
    set xs [lmap inst $members { lindex [$inst getOrigin] 0 }]
    lappend centres [list $clock [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  }
  set centres [lsort -real -index 2 $centres]
  set centres [lsort -real -index 1 $centres]

  set order {}
  foreach centre $centres {
    set clock [lindex $centre 0]
    set entries {}
    foreach inst [dict get $groups $clock] {
      lassign [$inst getOrigin] x y
      if {$strips eq "columns"} {
        lappend entries [list [expr {$x / $width}] $y $x $inst]
      } else {
        lappend entries [list [expr {$y / $width}] $x $y $inst]
      }
    }
    set entries [lsort -integer -index 2 $entries]
    set entries [lsort -integer -index 1 $entries]
    set entries [lsort -integer -index 0 $entries]

    # Snake: every second strip runs backwards
    set strip_entries {}
    foreach entry $entries { dict lappend strip_entries [lindex $entry 0] [lindex $entry 3] }
    set forward 1
    foreach index [lsort -integer [dict keys $strip_entries]] {
      set members [dict get $strip_entries $index]
      if {!$forward} { set members [lreverse $members] }
      foreach inst $members { lappend order [list $clock $inst] }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# Stitch the flops into one chain per bit of CHAIN_INPUTS, from scan_in[bit] to scan_out[bit],
# and write the chain table to FILE. Each chain gets a buffer at both of its ports. Where a chain
# passes to another clock net, a DLLx1 lockup latch beside the launching flop, on its clock,
# holds the bit for half a cycle. SDFH has only QN, so every flop inverts.
proc stitch_scan_chains {chain_inputs strips strip file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

  set flops [scan_flop_order $strips $strip]
  set chains [llength $chain_inputs]
  set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]

  set table [open $file w]
  puts $table "chain\tposition\tinstance\tmaster\tclock"
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [lindex $chain_inputs $chain]
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Keep a first synchroniser stage off the chain's end
    if {[llength $members] > 1 && [scan_first_stage [lindex $members end 1]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_port_$bit"]
      $in_port connect $in_net
    }
    set buffer [scan_new_cell $buffer_master scan_in_${bit}_buffer [scan_pin_location $in_port]]
    [$buffer findITerm A] connect $in_net
    set feed [odb::dbNet_create $block scan_chain_${bit}_in]
    [$buffer findITerm Y] connect $feed

    set position 0
    set previous_clock ""
    set previous_flop ""
    foreach entry $members {
      lassign $entry clock flop
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set latch [scan_new_cell $latch_master scan_lockup_$latches [$previous_flop getOrigin]]
        [$latch findITerm D] connect $feed
        [$latch findITerm CLK] connect [$block findNet $previous_clock]
        set feed [odb::dbNet_create $block scan_lockup_${latches}_q]
        [$latch findITerm Q] connect $feed
        puts $table "$bit\t$position\t[$latch getName]\t[$latch_master getName]\t$previous_clock"
        incr position
        incr latches
      }
      [$flop findITerm SI] connect $feed
      puts $table "$bit\t$position\t[$flop getName]\t[[$flop getMaster] getName]\t$clock"
      incr position
      set feed [scan_net_of $flop QN]
      set previous_clock $clock
      set previous_flop $flop
    }

    # The chain's end replaces the tie that drove the output port in the netlist
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      set ties [lmap iterm [$old_net getITerms] { $iterm getInst }]
      if {[llength [$old_net getBTerms]] == 0
          && [llength [lsearch -all -inline -not [lmap inst $ties { [$inst getMaster] getName }] TIE*]] == 0} {
        foreach inst $ties { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $old_net
      }
    }
    set buffer [scan_new_cell $buffer_master scan_out_${bit}_buffer [scan_pin_location $out_port]]
    [$buffer findITerm A] connect $feed
    set out_net [odb::dbNet_create $block scan_out_port_$bit]
    [$buffer findITerm Y] connect $out_net
    $out_port connect $out_net
    utl::info FLW 24 "Scan chain $bit: [llength $members] flops."
  }
  close $table
  utl::info FLW 25 "Stitched $chains chains with $latches lockup latches."
  return $latches
}
