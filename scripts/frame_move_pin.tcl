# ==============================================================================
# frame_move_pin.tcl   One pin moved by two tracks, for the frame check
# ==============================================================================

read_db $::env(FRAME_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(FRAME_PIN)]
if {$bterm eq "NULL"} { utl::error FLW 951 "No port $::env(FRAME_PIN)" }

set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set step  [expr {2 * [$layer getPitchY]}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
write_db $::env(FRAME_OUT)
