# ring_stop.limits.toml: the stop tile's limits from the specification

kind = "block"
kit  = "asap7"

# Planned 26,000 cells a tile; the bar is twice that, since synthesis
# settings alone move the count by half.
cells = 52000

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clu_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# 3% per rail at 1.25 times full-load power is 2.4% at the workload's
# power; the tile takes 0.6% of it, from its own supply pins.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

# Outline at 57% utilization: the core holds the frozen netlist's cell
# area (flops at their scan twin's size) at 57%, which with the 1.08 um
# margin gives a die of 9,089 um2 on the netlist of the RTL freeze. The
# bounds are the same core at 59% and at 55% utilization.
[[goal]]
figure = "die_area_um2"
min    = 8780
max    = 9420
