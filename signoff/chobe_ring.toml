# ---------------------------------------------------------------
# chobe_ring.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------
include = "signoff/chobe_ring.limits.toml"
design  = "design.json"

[files]
synth = "build/chobe_ring/synth.v"
def   = "build/chobe_ring/final.def"
gds   = "build/chobe_ring/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/chobe_ring_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chobe_ring_shift.sdc"]

[[macro]]
name = "ring_stop"
lef  = "build/ring_stop/views/ring_stop.lef"
gds  = "build/ring_stop/final.gds"
lib  = { slow = "build/ring_stop/views/ring_stop_SS.lib", typical = "build/ring_stop/views/ring_stop_TT.lib", fast = "build/ring_stop/views/ring_stop_FF.lib" }

[power]
workload = "test=workload +cluster_period_ns=1.0"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ---------------------------------------------------------------
# Port budgets the locked limits leave open
# ---------------------------------------------------------------
# stop_fault is timed as the host ports are, since no budget is given
# for it. The scan ports carry nothing in func and have none.
[[timing.port]]
name      = "stop_fault*"
modes     = ["func"]
output_ns = [0.0, 0.380]

# In shift every port is held at 40% of the scan period, as the scan ports are.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------
# Scan, inserted after the floorplan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, so the synthesized netlist has no chains"

# ---------------------------------------------------------------
# Crossings of the top's own logic
# ---------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "the asynchronous ring reset enters the ring domain only through the top's reset synchronizer"
