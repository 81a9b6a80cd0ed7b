kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the 31,000-cell estimate
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"

[decks]
density = true

# CLOCKS
# Speed grade: the core clock at 125 MHz, every other clock and port as in the base grade

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Scan capture at the tester rate, lane and ring domains on clk_core
[[timing.clock]]
name = ["clk_core"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

# Forwarded with the depth data at half the core clock
[[timing.clock]]
name = ["depth_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# Asynchronous crossings: a Gray-coded or held word lands within one period of the faster core clock
[timing]
max_delay_ns = 8.0

# PORTS

# Sensor lanes: data stable 3.0 ns before and after each forwarded edge at the pad
[[timing.port]]
name = ["lane0_data*", "lane1_data*"]
modes = ["func"]
input_ns = [3.0, 7.0]
both_edges = true
against = "pin"

# Depth port: data within 1.5 ns of the forwarded clock at the pads
[[timing.port]]
name = ["depth_data*", "depth_valid"]
modes = ["func"]
output_ns = [1.5, -1.5]
against = "pin"

[[timing.port]]
name = ["ring_in"]
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 50.0]
against = "pin"

# Scan shift at 25 MHz: tester drives and strobes within half the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# Scan capture at 25 MHz: the tester changes inputs 10 to 20 ns after a clock edge,
# away from the capture pulse, and strobes outputs within half the period
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [10.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# Board: a mid-size driver on every input, 8 pF on every output
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 8000

# GOALS

# Outline fixed at RTL freeze: core width from 53% utilization, height from the west pad row
[[goal]]
figure = "die_area_um2"
max = 8156448

# All ten 512x64 macros (150,102.4 um2 each)
[[goal]]
figure = "macro_area_um2"
min = 1501000

# Sustained run at the grade's core clock, both lanes at full rate over evenly spread pixels:
# 100 M events/s at 125 MHz is 0.8 events per core cycle
[[goal]]
figure = "bench_events_per_cycle"
min = 0.799

[[goal]]
figure = "bench_lost_events"
max = 0

# Frame end to the end of the update pass, in core cycles
[[goal]]
figure = "bench_update_cycles"
max = 2300
