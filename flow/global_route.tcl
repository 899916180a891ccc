# ==============================================================================
# global_route.tcl     Antenna repair and figures after global routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The margin leaves room for the detours that detailed routing adds.
repair_antennas -iterations 5 -ratio_margin $::env(CDFE_ANTENNA_MARGIN)
check_placement -verbose
global_connect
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
