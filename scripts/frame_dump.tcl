# ==============================================================================
# frame_dump.tcl       Outline, ports, pins and macros of a database
# ==============================================================================

read_db $::env(FRAME_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set lines {}

# Outline
lappend lines "die [box_um [$block getDieArea]]"
lappend lines "core [box_um [$block getCoreArea]]"

# Ports and pin shapes
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "[[$box getTechLayer] getName] [box_um $box]"
    }
  }
  if {![llength $shapes]} { lappend shapes "none" }
  lappend lines "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [join [lsort $shapes] { | }]"
}

# Macros
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  lappend lines [format "macro %s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
                   [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$inst getPlacementStatus]]
  incr macros
}

if {![llength [$block getBTerms]] || !$macros} {
  utl::error FLW 950 "No ports or no macros in $::env(FRAME_DB)"
}
set out [open $::env(FRAME_OUT) w]
puts $out [join [lsort $lines] "\n"]
close $out
