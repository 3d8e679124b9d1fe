# ---------------------------------------------------------------
# ring_stop.toml  Sign-off configuration of the stop tile
# ---------------------------------------------------------------
include = "signoff/ring_stop.limits.toml"
design  = "designs/ring_stop.json"

[files]
synth = "build/ring_stop/synth.v"
def   = "build/ring_stop/final.def"
gds   = "build/ring_stop/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ring_stop_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ring_stop_shift.sdc"]

[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
