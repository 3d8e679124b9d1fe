# chobe_ring.limits.toml: the top level's limits from the specification

kind = "block"
kit  = "asap7"

# Planned 14,000 cells of the top's own; the bar is twice that.
cells = 28000

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "c*_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Cluster streams: 450 ps on the cluster clock, both ways
[[timing.port]]
name      = ["c*_s_t*", "c*_m_t*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Host gateway: 380 ps on the ring clock, both streams
[[timing.port]]
name      = ["host_s_t*", "host_m_t*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Scan ports: 40% of the shift period
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port, clocks too
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# 3% per rail at 1.25 times full-load power is 2.4% at the workload's
# power; the top takes 1.8% of it, from the bumps to the tiles' pins.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Full load: every stop receives the 16 flits per 64 cycles that the
# schedule gives it, but one that yields a slot to the configuration
# slot and receives 15, which is 234.4 per 1000 ring cycles.
[[goal]]
figure = "bench_stop_flits_per_kcycle"
min    = 234

# Credit loop, flit sent to its credit back, with the cluster ready
[[goal]]
figure = "bench_credit_loop_max_cycles"
max    = 34

# Outline: eight tiles at their 57% outline with plain channels of at
# most 12 um, the end columns and the centre channel of the plan, which
# gives 107,568 um2 on the netlist of the RTL freeze. The bound leaves
# room for the tiles to reach the top of their own band.
[[goal]]
figure = "die_area_um2"
max    = 111000
