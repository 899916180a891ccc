# ==============================================================================
# a0_outline.tcl      Die and core of revision A0, for revision B0's floorplan
# ==============================================================================

# Writes the die and core of the database FRAME_DB, in um, as two lines that
# the B0 copy's outline.tcl reads in place of sizing them from its own area.
read_db $::env(FRAME_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc rect_um {rect dbu} {
  return [format "%.3f %.3f %.3f %.3f" [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
            [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}
set out [open $::env(FRAME_OUT) w]
puts $out "die  [rect_um [$block getDieArea] $dbu]"
puts $out "core [rect_um [$block getCoreArea] $dbu]"
close $out
