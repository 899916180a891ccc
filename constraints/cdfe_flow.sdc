# ==============================================================================
# cdfe_flow.sdc        Implementation constraints for synthesis and layout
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

# scan_en and test_mode are left free, unlike in the sign-off modes, so that
# repair sees the shift and reset bypass paths together with the functional ones.

source constraints/cdfe_ports.sdc
source constraints/cdfe_crossings.sdc

# Test controls
# scan_en and test_mode hold still in functional mode and change only between
# shift and capture, with the 40 ns shift clock. Their paths are bounded to five
# pixel periods, which also replaces the crossing bound on the APB registers.
set_max_delay [expr {5 * $pix_period}] -from [get_ports {scan_en test_mode}]
