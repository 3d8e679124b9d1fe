# ---------------------------------------------------------------
# chobe_ring_eco.toml  Sign-off configuration of the shipped top
# ---------------------------------------------------------------
# The capture-mode ECO on the release 1.0 top, with the same limits and
# settings as release 1.0, on the shipped tile.
include = ["signoff/chobe_ring.limits.toml", "signoff/chobe_ring.common.toml"]

[files]
synth = "build/chobe_ring/synth.v"
def   = "build/eco/chobe_ring/final.def"
gds   = "build/eco/chobe_ring/final.gds"

[[macro]]
name   = "ring_stop"
lef    = "build/eco/ring_stop/views/ring_stop.lef"
gds    = "build/eco/ring_stop/final.gds"
lib    = { slow = "build/eco/ring_stop/views/ring_stop_SS.lib", typical = "build/eco/ring_stop/views/ring_stop_TT.lib", fast = "build/eco/ring_stop/views/ring_stop_FF.lib" }
report = "build/signoff/ring_stop_eco/report.json"

# ---------------------------------------------------------------
# What the ECO may change
# ---------------------------------------------------------------
# The ECO resizes the top's scan clock leaves that drive the tiles'
# scan_clk pins, and may add hold delay cells, so the ports, the logic
# apart from sizes and buffers, every placed cell, the clock tree's cells
# and sinks and the pins stay as in release 1.0.
[frozen]
start  = "build/chobe_ring/final.def"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------
# Capture has no negative slack at either corner, and the top's own
# registers stay within 100 ps of each other in every mode. The skew over
# both levels' ring-domain registers is the project's flat skew check.
[[goal]]
figure = "setup_slack_capture_SS_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_capture_SS_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_capture_FF_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_capture_FF_ns"
min    = 0.0

[[goal]]
figure = "clock_skew_ns"
max    = 0.100
