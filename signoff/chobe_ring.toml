# ---------------------------------------------------------------
# chobe_ring.toml  Sign-off configuration of the ring top
# ---------------------------------------------------------------
include = ["signoff/chobe_ring.limits.toml", "signoff/chobe_ring.common.toml"]

[files]
synth = "build/chobe_ring/synth.v"
def   = "build/chobe_ring/final.def"
gds   = "build/chobe_ring/final.gds"

[[macro]]
name   = "ring_stop"
lef    = "build/ring_stop/views/ring_stop.lef"
gds    = "build/ring_stop/final.gds"
lib    = { slow = "build/ring_stop/views/ring_stop_SS.lib", typical = "build/ring_stop/views/ring_stop_TT.lib", fast = "build/ring_stop/views/ring_stop_FF.lib" }
report = "build/signoff/ring_stop/report.json"

# ---------------------------------------------------------------
# Targets of release 1.2
# ---------------------------------------------------------------
# No margin is given away against release 1.1: functional setup keeps
# 20 ps at SS, hold keeps 15 ps at FF in func and 10 ps in shift and
# capture, no mode or corner has negative slack, and the top's own
# registers stay within 100 ps of each other. Cell area and power with
# the tiles stay under release 1.1's (2,126.71 um2, 73.07 mW). The hold
# cell ceiling and the skew over both levels are the project's own
# checks.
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
figure = "clock_skew_ns"
max    = 0.100

[[goal]]
figure = "cell_area_um2"
max    = 2126.71

[[goal]]
figure = "power_mw"
max    = 73.07
