# ==============================================================================
# place.tcl            Global placement settings
# ==============================================================================

# The routability mode reads the router's layer capacity. The reserve that
# routing itself uses would inflate the cells by half here, so placement sees a
# lighter one.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# ------------------------------------------------------------------------------
# West port buffers
# ------------------------------------------------------------------------------

# Fixed before global placement, so that the APB logic is drawn east of the
# coefficient stack rather than into its channels. Clocks get their tree's
# root buffer instead.
source [file join [file dirname [info script]] port_buffers.tcl]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set die_x0 [[[ord::get_db_block] getDieArea] xMin]
set west_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  if {[[$bterm getBBox] xMin] != $die_x0 || [$bterm getNet] eq "NULL"} continue
  port_buffer [$bterm getName]
  incr west_ports
}
puts "West port buffers fixed east of the coefficient stack: $west_ports"
