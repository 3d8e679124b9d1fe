# ---------------------------------------------------------------
# ring_stop.toml  Sign-off configuration of the release 1.0 tile
# ---------------------------------------------------------------
include = ["signoff/ring_stop.limits.toml", "signoff/ring_stop.common.toml"]

[files]
synth = "build/ring_stop/synth.v"
def   = "build/ring_stop/final.def"
gds   = "build/ring_stop/final.gds"
