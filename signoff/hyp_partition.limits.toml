# Hypothesis partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# The size check allows 1.5 times this, which is twice the planned 25,000 cells
cells = 33334

[limits]
# 2% per rail at 1.25 times virus power, shared 1% to each level.
# Static drop scales with current, so 1% at 1.25x is 0.8% at the workload's power.
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Core clock, 155 MHz, in every mode but scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Any other clock keeps the same uncertainty
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Outline at 62% utilization of the routed area, SRAMs included
# (1,181.28 x 975.24 um at the RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 1160000
