# ==============================================================================
# pdn.tcl              Block power grid on Metal1, Metal5 and TopMetal1
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# TopMetal2 belongs to the die, so the block's supply pins are its TopMetal1 straps.
# Metal5 straps over the cell rows made pdngen look for Metal1 channels it could
# not repair (PDN-0179), so the rows join TopMetal1 directly, as on the platform.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -spacing 8.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4 and the stock grid never reaches
# them. Metal5 straps across each macro pick them up and meet TopMetal1 above.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00 -spacing 4.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
