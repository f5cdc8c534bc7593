# Wire signature of every clock net of a database (name, wire length in entries, checksum of its
# opcodes and coordinates), one net a line, for scripts/clock_wires.sh. With DAMAGE set, the named
# net loses its wire first and the damaged database is written to DAMAGED.
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[info exists ::env(DAMAGE)]} {
  odb::dbWire_destroy [[$block findNet $::env(DAMAGE)] getWire]
  write_db $::env(DAMAGED)
}
set out [open $::env(SIGNATURES) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $out "[$net getName] 0 none"
    continue
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  puts $out "[$net getName] [$wire length] [lindex [exec md5sum << $data] 0]"
}
close $out
