# ==============================================================================
# cdfe_ports.sdc       Port drivers, loads and budgets by interface
# ==============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Pixel clock interfaces
# ------------------------------------------------------------------------------

set outside [at_mean_arrival pix_clk]

# ADC bus, north edge
set adc_inputs [get_ports adc_*]
set_input_delay  {*}$outside -max $adc_input   $adc_inputs
set_input_delay  {*}$outside -min 0.0          $adc_inputs

# Formatter, south edge
set fmt_outputs [get_ports fmt_*]
set_output_delay {*}$outside -max $fmt_output  $fmt_outputs
set_output_delay {*}$outside -min 0.0          $fmt_outputs

# Scan chains 0 to 7
set pix_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$outside -max $test_input  $pix_scan_inputs
set_input_delay  {*}$outside -min 0.0          $pix_scan_inputs
set_output_delay {*}$outside -max $test_output $pix_scan_outputs
set_output_delay {*}$outside -min 0.0          $pix_scan_outputs

# Test controls, timed against the pixel clock, which most of their loads use
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -max $test_input  $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs

# ------------------------------------------------------------------------------
# APB clock interfaces
# ------------------------------------------------------------------------------

set outside [at_mean_arrival apb_pclk]

# APB slave, west edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$outside -max $apb_input   $apb_inputs
set_input_delay  {*}$outside -min 0.0          $apb_inputs
set_output_delay {*}$outside -max $apb_output  $apb_outputs
set_output_delay {*}$outside -min 0.0          $apb_outputs

# Scan chain 8
set_input_delay  {*}$outside -max $test_input  [get_ports {scan_in[8]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max $test_output [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8, restated so that every repair step holds it
set_max_fanout 8 [current_design]
