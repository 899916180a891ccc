# ==============================================================================
# global_route.tcl     Antenna repair and figures after global routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# global_connect skips dont_touch cells, so any supply pin it left open is
# joined to its net here.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} continue
    switch [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect [$block findNet VDD]; incr joined }
      GROUND { $iterm connect [$block findNet VSS]; incr joined }
    }
  }
  $inst setDoNotTouch $held
}
puts "Supply pins joined after global_connect: $joined"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The margin leaves room for the detours that detailed routing adds. The
# west pins' wires are dont_touch, which would refuse their diodes, so they
# are released for the repair alone.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
repair_antennas -iterations 5 -ratio_margin $::env(CDFE_ANTENNA_MARGIN)
foreach net $held_nets { $net setDoNotTouch 1 }
check_placement -verbose
global_connect

# The diodes load the nets they protect, but a repair here crashed the
# detailed placer inside the router's incremental update (signal 11 in
# GlobalRouter::addDirtyNet), so slew and hold after the diodes are left to
# the ECO stage on the routed database.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

puts "Timing after global routing"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

set report $::env(REPORTS_DIR)/5_global_route_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
