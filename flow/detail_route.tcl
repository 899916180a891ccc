# ==============================================================================
# detail_route.tcl     Signal layers after detailed routing
# ==============================================================================

# Signals stay at or below MAX_ROUTING_LAYER, because TopMetal1 holds the block
# grid and TopMetal2 belongs to the die. A miss is reported, not raised, so
# that the routed database is still written for inspection.
proc highest_level {via} {
  set level 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { set level [expr {max($level, [$layer getRoutingLevel])}] }
  }
  return $level
}

set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set decoder   [odb::dbWireDecoder]
set above     {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    set level 0
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set level [highest_level [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set level [highest_level [$decoder getVia]]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} { set level [$layer getRoutingLevel] }
    }
    if {$level > $top_level} {
      lappend above [$net getName]
      break
    }
  }
}

if {[llength $above]} {
  utl::warn FLW 930 "[llength $above] signal nets are routed above $::env(MAX_ROUTING_LAYER), first [lindex $above 0]"
} else {
  puts "Signal nets above $::env(MAX_ROUTING_LAYER): none"
}
