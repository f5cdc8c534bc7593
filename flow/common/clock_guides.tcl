# Global route of the clock tree's upper nets alone, run by a routing stage in a session of its own

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/$level/plan.tcl

read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]
set names [split [string trim [read [set file [open $::env(CLOCK_NETS)]]]] "\n"]
close $file

# The nets count as clocks here too, so that they keep to the clock layers.
foreach name $names { [$block findNet $name] setSigType CLOCK }
set_nets_to_route $names
set_routing_layers -signal $::env(CLOCK_SIGNAL_LAYERS) -clock $clock_layers
foreach {layers adjustment} $::env(CLOCK_ADJUSTMENTS) { set_global_routing_layer_adjustment $layers $adjustment }
global_route -congestion_iterations 10

# One line a guide: net, layer, via layer, box (dbu), congested, on a pin, jumper
set out [open $::env(CLOCK_GUIDES) w]
foreach name $names {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    set via [expr {$via eq "NULL" ? "" : [$via getName]}]
    puts $out [list $name [[$guide getLayer] getName] $via \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
}
close $out
