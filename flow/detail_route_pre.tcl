# ==============================================================================
# detail_route_pre.tcl Release of the west pin wires before detailed routing
# ==============================================================================

# The west pins' wires are dont_touch only to keep repeaters out of the
# channels. The antenna repair after detailed routing must be free to add
# diodes to them, so they are released here.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "Nets released from dont_touch: $released"
