# ---------------------------------------------------------------
# ring_stop_eco.toml  Sign-off configuration of the shipped tile
# ---------------------------------------------------------------
# The capture-mode ECO on the release 1.0 tile, with the same limits and
# settings as release 1.0.
include = ["signoff/ring_stop.limits.toml", "signoff/ring_stop.common.toml"]

[files]
synth = "build/ring_stop/synth.v"
def   = "build/eco/ring_stop/final.def"
gds   = "build/eco/ring_stop/final.gds"

# ---------------------------------------------------------------
# What the ECO may change
# ---------------------------------------------------------------
# The ECO adds hold delay cells alone, so the ports, the logic apart from
# those buffers, every placed cell and the clock tree stay as in release
# 1.0.
[frozen]
start  = "build/ring_stop/final.def"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------
# Capture has no negative slack at either corner, and every functional
# hold check keeps 15 ps at FF. The ring-domain skew within 100 ps in
# every mode is held by the project's flat skew check (make checks),
# since sign-off's skew figure of the tile spans both of its clock
# domains.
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
figure = "hold_slack_func_FF_ns"
min    = 0.015
