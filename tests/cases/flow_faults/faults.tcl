# Deliberate bad cases: each run breaks a copy of a placed level in one way (FAULT) and calls the
# check that the stages call, which must stop the run with its error.

set fault $::env(FAULT)
source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl

proc move {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}

switch $fault {
  unmatched - unconstrained {
    open_stage $::env(DATABASE) slow
    set file [open $::env(PROJECT_ROOT)/constraints/$level.func.sdc]
    set lines [split [read $file] \n]
    close $file
    if {$fault eq "unmatched"} {
      # A multicycle path to a register that does not exist
      lappend lines {set_multicycle_path 2 -setup -to [get_pins u_missing_register/D]}
    } else {
      # rst_core_n without its input delays
      set kept [lsearch -all -inline -not -regexp $lines {set_input_delay .*\[get_ports rst_core_n\]}]
      if {[llength $kept] == [llength $lines]} { error "the SDC gives rst_core_n no input delay to remove" }
      set lines $kept
    }
    set broken $build_dir/$fault.sdc
    set file [open $broken w]
    puts $file "# Deliberate bad case ($fault), made by the flow-faults target\n[join $lines \n]"
    close $file
    read_constraints $broken
    check_endpoints
  }
  off_grid - overlap - outside {
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    switch $fault {
      off_grid {
        # One lane 1 nm east of its place
        set lane [$block findInst u_lane1]
        lassign [$lane getLocation] x y
        move $lane [expr {$x + $micron / 1000}] $y
      }
      overlap {
        # One SRAM onto another
        set srams [lmap inst [$block getInsts] {
          if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
          set inst
        }]
        move [lindex $srams 1] {*}[[lindex $srams 0] getLocation]
      }
      outside {
        # One lane 10 um west, past the die edge
        set lane [$block findInst u_lane0]
        lassign [$lane getLocation] x y
        move $lane [expr {$x - 10 * $micron}] $y
      }
    }
    check_macros
  }
  clock_table {
    # A lane clock insertion table with one line cut short, read as the top's tree reads it
    source $::env(PROJECT_ROOT)/flow/common/clock_insertion.tcl
    set table $build_dir/clock_table.clocks
    set file [open $table w]
    puts $file "# Deliberate bad case (clock_table), made by the flow-faults target"
    puts $file [format "%-12s %6s %8s %8s %8s" clock sinks min mean max]
    puts $file [format "%-12s %6d %8.1f %8.1f %8.1f" clk_core 3715 128.0 141.4 164.1]
    puts $file [format "%-12s %6d %8.1f %8.1f" clk_quarter 518 117.6 123.0]
    close $file
    read_clock_insertion $table
  }
  supply {
    # One cell's VDD taken off its net after global_connect
    read_db $::env(DATABASE)
    global_connect
    foreach inst [[ord::get_db_block] getInsts] {
      set pin [$inst findITerm VDD]
      if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} break
    }
    $pin disconnect
    check_supplies
  }
}
