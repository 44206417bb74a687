# ofdmrx after ECO 2, on IHP SG13G2: the same limits as ofdmrx
kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling, twice the estimate of about 32,000 placed instances
cells = 64000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Functional mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# West edge, subcarrier input
[[timing.port]]
name = ["sc_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

# East edge, LLR output and map port
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 4.3]

# North edge, AHB-Lite and interrupt on the fabric clock
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# One subcarrier per core clock cycle, sustained (115 M subcarriers/s at 115 MHz)
[[goal]]
figure = "bench_subcarriers_per_kcycle"
min = 1000

# Outline at RTL freeze: standard cells of the frozen synthesis plus the eight macros at 52%
# starting utilization, 1.8:1 with the long side east-west (core 2,926.1 x 1,625.4 um, die
# 2,946.2 x 1,648.1 um = 4,855,640 um2)
[[goal]]
figure = "die_area_um2"
min = 4830000
max = 4880000

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.79
max = 1.81
