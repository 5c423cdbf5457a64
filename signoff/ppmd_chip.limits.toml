# Demodulator chip top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# The size check allows 1.5 times this, which is twice the top's own planned 25,000 cells
cells = 33334

[limits]
# 2% per rail at 1.25 times virus power, shared 1% to each level.
# Static drop scales with current, so 1% at 1.25x is 0.8% at the workload's power.
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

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

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Event-link forwarded clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["ev_clk"]
modes = ["func", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ev_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# JTAG clock, 10 MHz, asynchronous to clk
[[timing.clock]]
name = ["tck"]
modes = ["func", "capture", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["tck"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Output-link forwarded clock at half the core rate
[[timing.clock]]
name = ["out_clk"]
modes = ["func", "capture", "bist"]
period_ns = 12.9
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["out_clk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Event link, against the forwarded ev_clk at its pad
[[timing.port]]
name = ["ev_data*", "ev_valid", "ev_sow"]
modes = ["func"]
input_ns = [0.0, 4.5]

# Output link, against the forwarded out_clk at its pad
[[timing.port]]
name = ["out_data*", "out_valid", "out_sof"]
modes = ["func"]
output_ns = [0.0, 6.0]

# Board driver and load at every pad
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

# Sustained event rate between dwell ends: one event every 8 core cycles
[[goal]]
figure = "bench_event_interval_cycles"
max = 8.0

# Die of the square core that two partitions, the channel, the margins and
# the band fill, inside the pad ring (3,266 um square at the RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 10700000
