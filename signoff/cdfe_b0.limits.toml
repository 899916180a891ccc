# ==============================================================================
# cdfe_b0.limits.toml      Specification limits of the CDFE block, revision B0
# ==============================================================================

# Revision B0 is an all-layer revision of the released function for lower
# power. It keeps revision A0's clocks, ports, layers, outline, bench and
# throughput.

kind  = "block"
kit   = "ihp-sg13g2"

# Twice the planned 30,000 cells, since synthesis settings alone move the
# count by half. The planned size itself is tracked against the estimate.
cells = 60000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["pix_clk"]
modes          = ["func"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["apb_pclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# ADC bus, north edge
[[timing.port]]
name     = ["adc_*"]
modes    = ["func"]
input_ns = [0.0, 2.9]
driver   = "sg13g2_buf_4"

# Output formatter, south edge
[[timing.port]]
name      = ["fmt_*"]
modes     = ["func"]
output_ns = [0.0, 3.2]
load_ff   = 10

# APB, west end
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Clock, reset and test ports in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------------------
# Layers, power and decks
# ------------------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[limits]
ir_drop_pct = 2

# No [decks] density: the kit's density rules hold a whole filled chip, and
# one of them sets a floor on TopMetal2, which belongs to the die and stays
# empty in this block. The block fills its own layers, and the project's fill
# check holds each of them inside the kit's density limits.

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

# Sustained pixel clock cycles per exposure row
[[goal]]
figure = "bench_row_cycles"
max    = 264

# ADC port to output port
[[goal]]
figure = "bench_max_latency_cycles"
max    = 22

# Latency is the same in every run
[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Revision A0's outline, 3,893.40 x 778.68 um, so that B0 takes A0's place in
# the die
[[goal]]
figure = "die_area_um2"
max    = 3031713

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Full rate with the column coefficients in use, the bench's coef run in the
# window that it marks. Revision A0's release layout draws 120.78 mW in this
# window (run record "Revision B0, first pass", section 1); the bound is a
# tenth below that figure.
[power]
workload = "test=coef"
from_ns  = "coef_power_from_ns"
to_ns    = "coef_power_to_ns"

[[goal]]
figure = "power_mw"
max    = 108.7
