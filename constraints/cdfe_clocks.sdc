# ==============================================================================
# cdfe_clocks.sdc      Clocks and on-chip variation
# ==============================================================================

# ------------------------------------------------------------------------------
# Pixel clock
# ------------------------------------------------------------------------------

create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
set_clock_uncertainty -setup 0.20 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.05 [get_clocks pix_clk]

# ------------------------------------------------------------------------------
# APB clock
# ------------------------------------------------------------------------------

create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.20 [get_clocks apb_pclk]
set_clock_uncertainty -hold  0.05 [get_clocks apb_pclk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
