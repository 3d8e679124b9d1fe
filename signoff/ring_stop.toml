# ---------------------------------------------------------------
# ring_stop.toml  Sign-off configuration of the stop tile
# ---------------------------------------------------------------
include = ["signoff/ring_stop.limits.toml", "signoff/ring_stop.common.toml"]

[files]
synth = "build/ring_stop/synth.v"
def   = "build/ring_stop/final.def"
gds   = "build/ring_stop/final.gds"

# ---------------------------------------------------------------
# Targets of release 1.2
# ---------------------------------------------------------------
# No margin is given away against release 1.1: functional setup keeps
# 20 ps at SS, hold keeps 15 ps at FF in func and 10 ps in shift and
# capture, and no mode or corner has negative slack. Cell area and power
# stay under release 1.1's (5,757.28 um2, 7.875 mW). The hold cell
# ceiling and the ring-domain skew are the project's own checks.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_capture_FF_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "cell_area_um2"
max    = 5757.27

[[goal]]
figure = "power_mw"
max    = 7.874
