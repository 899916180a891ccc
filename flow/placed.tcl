# ==============================================================================
# placed.tcl           Supply connections and placed timing
# ==============================================================================

# Buffers from repair_design arrive without supply connections. The spare
# cells are skipped here as dont_touch, but were connected when created.
global_connect

estimate_parasitics -placement

# Setup is worst at the slow corner, hold at the fast one.
puts "Placed timing"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
