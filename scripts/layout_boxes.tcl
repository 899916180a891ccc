# ============================================================================
# layout_boxes.tcl      Instance boxes of a CDFE database for its picture
# ============================================================================
#
# openroad -exit scripts/layout_boxes.tcl, with LAYOUT_DB and LAYOUT_BOXES set

read_db $::env(LAYOUT_DB)

set block  [ord::get_db_block]
set output [open $::env(LAYOUT_BOXES) w]
set die    [$block getDieArea]
puts $output "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  puts $output "[$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$master isBlock]"
}
close $output
