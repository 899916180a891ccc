# ==============================================================================
# cdfe_func.sdc        Functional mode
# ==============================================================================

set pix_period   7.142
set apb_period   20.0

set adc_input    2.9
set fmt_output   3.2
set apb_input    8.0
set apb_output   8.0
set test_input   2.9
set test_output  3.2

source constraints/cdfe_clocks.sdc

# Scan shift and the reset synchroniser bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/cdfe_ports.sdc
source constraints/cdfe_crossings.sdc
