# ==============================================================================
# cdfe_shift.sdc       Scan shift mode
# ==============================================================================

set pix_period   40.0
set apb_period   40.0

set adc_input    10.0
set fmt_output   10.0
set apb_input    10.0
set apb_output   10.0
set test_input   10.0
set test_output  10.0

source constraints/cdfe_clocks.sdc

# Scan shift holds every scan flop on its scan input and the clock gates open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronisers are bypassed, so both resets reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

source constraints/cdfe_ports.sdc
source constraints/cdfe_crossings.sdc
