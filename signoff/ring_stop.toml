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

# ---------------------------------------------------------------
# Port budgets of the tile, shares of the top's cycle
# ---------------------------------------------------------------
# Link ports leave 500 ps to the top's wire and link register, as the
# tile's functional constraints derive them. Cluster ports leave 470 ps
# to the top's 450 ps budget and edge wire, counted from the tile's
# clu_clk pin, since the top has no register on the cluster clock.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name      = ["cw_in_*", "ccw_in_*", "cw_out_*", "ccw_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["clu_s_t*", "clu_m_t*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
against   = "pin"

[[timing.port]]
name     = ["slot_sync", "ring_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "stop_fault"
modes     = ["func"]
output_ns = [0.0, 0.600]

# In shift every port has 45% of the scan period outside the tile, so the
# top's 40% at its own pins leaves 5% for the top's wires.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
