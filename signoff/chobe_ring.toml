# ---------------------------------------------------------------
# chobe_ring.toml  Sign-off configuration of the release 1.0 top
# ---------------------------------------------------------------
include = ["signoff/chobe_ring.limits.toml", "signoff/chobe_ring.common.toml"]

[files]
synth = "build/chobe_ring/synth.v"
def   = "build/chobe_ring/final.def"
gds   = "build/chobe_ring/final.gds"

[[macro]]
name = "ring_stop"
lef  = "build/ring_stop/views/ring_stop.lef"
gds  = "build/ring_stop/final.gds"
lib  = { slow = "build/ring_stop/views/ring_stop_SS.lib", typical = "build/ring_stop/views/ring_stop_TT.lib", fast = "build/ring_stop/views/ring_stop_FF.lib" }
