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

# The rails reach TopMetal1 only through four via levels of 20 ohm a cut, so
# the stack pitch sets the drop. The estimator's adders draw up to 2 A/mm2
# under report_power's default activity: one strap of each net every 75.6 um
# left 2.2% there, every 37.8 um at most 1.9%. A strap carries 0.6 mA/um.
set row_height 3.78

# TopMetal2 belongs to the die, so the block's supply pins are its TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 13.60 -spacing 16.70

# Metal5 runs along the rails, so a strap over a rail hides that rail from the
# TopMetal1 vias and leaves it floating (PDN-0179). Each strap is therefore
# centred in a row, VDD in the third row and VSS in the fourth, every 20 rows.
# Their 2.0 um leaves 0.58 um to the via pads of the rails on either side.
set strap_width $::env(CDFE_STRAP_WIDTH)
add_pdn_stripe  -grid core -layer Metal5    -width $strap_width -pitch [expr {$::env(CDFE_CORE_STRAP_PITCH) * $row_height}] \
  -offset [expr {$::env(CDFE_CORE_STRAP_OFFSET) * $row_height}] -spacing [expr {$row_height - $strap_width}] -starts_with POWER

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4 and the stock grid never reaches
# them. Metal5 straps across each macro pick them up and meet TopMetal1 above.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

add_pdn_stripe  -grid sram -layer Metal5 -width $strap_width -pitch $::env(CDFE_SRAM_STRAP_PITCH) \
  -offset $::env(CDFE_SRAM_STRAP_OFFSET) -spacing $::env(CDFE_SRAM_STRAP_GAP)

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
