# ==============================================================================
# cdfe_crossings.sdc   Asynchronous resets and clock domain crossings
# ==============================================================================

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

# Both resets assert asynchronously and are released through a two-stage
# synchroniser in their own domain, so only their delay into the block is bounded.
set reset_inputs [get_ports {pix_rst_n apb_presetn}]
set_max_delay $pix_period -from $reset_inputs
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Pixel clock to APB clock
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a synchroniser input or data
# held until a synchronised handshake has settled, so it is bounded to one
# pixel period, well inside the two synchroniser stages.
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks pix_clk] -to [get_clocks apb_pclk]
# The handshake keeps the held data stable across the capture edge.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks apb_pclk]

# ------------------------------------------------------------------------------
# APB clock to pixel clock
# ------------------------------------------------------------------------------

# Same bound as above, for the request, the held address and data, and the
# synchronised APB reset state.
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks apb_pclk] -to [get_clocks pix_clk]
# The handshake keeps the held data stable across the capture edge.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks pix_clk]
