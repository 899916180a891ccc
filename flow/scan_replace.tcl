# ==============================================================================
# scan_replace.tcl     Scan flops in place of plain flops
# ==============================================================================

# scan_replace crashes on this kit once the power grid exists, so it runs here.
# The chains are stitched by location after global placement.
set_dft_config -clock_mixing no_mix
scan_replace
