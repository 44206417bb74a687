# ofdmrx on IHP SG13G2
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
