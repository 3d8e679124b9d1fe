# ---------------------------------------------------------------
# chobe_ring.common.toml  Ring top sign-off settings of every layout
# ---------------------------------------------------------------
design = "design.json"

# The DRC deck over the top's windows takes about half an hour (run 12),
# so every tool gets twice its time.
patience = 2

[[mode]]
name = "func"
sdc  = ["constraints/chobe_ring_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chobe_ring_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/chobe_ring_capture.sdc"]

[power]
workload = "test=workload +cluster_period_ns=1.0"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
# The top is fed only at its bump sites, two points on the M9 straps
# under each pad; the sites over the tiles' keep-outs have no bump.
# Bump feed points, written by flow/bump_sources.py from the grid stage
sources.VDD = [
  ["M9", 31.280, 24.000],
  ["M9", 19.280, 24.000],
  ["M9", 31.280, 120.000],
  ["M9", 19.280, 120.000],
  ["M9", 79.280, 72.000],
  ["M9", 67.280, 72.000],
  ["M9", 79.280, 168.000],
  ["M9", 67.280, 168.000],
  ["M9", 127.280, 24.000],
  ["M9", 115.280, 24.000],
  ["M9", 175.280, 168.000],
  ["M9", 163.280, 168.000],
  ["M9", 223.280, 24.000],
  ["M9", 211.280, 24.000],
  ["M9", 223.280, 120.000],
  ["M9", 211.280, 120.000],
  ["M9", 271.280, 168.000],
  ["M9", 259.280, 168.000],
  ["M9", 319.280, 24.000],
  ["M9", 307.280, 24.000],
  ["M9", 319.280, 120.000],
  ["M9", 307.280, 120.000],
  ["M9", 367.280, 72.000],
  ["M9", 355.280, 72.000],
  ["M9", 367.280, 168.000],
  ["M9", 355.280, 168.000],
  ["M9", 415.280, 24.000],
  ["M9", 403.280, 24.000],
  ["M9", 415.280, 120.000],
  ["M9", 403.280, 120.000],
  ["M9", 463.280, 72.000],
  ["M9", 451.280, 72.000],
  ["M9", 463.280, 168.000],
  ["M9", 451.280, 168.000],
]
sources.VSS = [
  ["M9", 28.080, 168.000],
  ["M9", 16.080, 168.000],
  ["M9", 76.080, 24.000],
  ["M9", 64.080, 24.000],
  ["M9", 76.080, 120.000],
  ["M9", 64.080, 120.000],
  ["M9", 124.080, 72.000],
  ["M9", 112.080, 72.000],
  ["M9", 124.080, 168.000],
  ["M9", 112.080, 168.000],
  ["M9", 172.080, 24.000],
  ["M9", 160.080, 24.000],
  ["M9", 172.080, 120.000],
  ["M9", 160.080, 120.000],
  ["M9", 220.080, 72.000],
  ["M9", 208.080, 72.000],
  ["M9", 220.080, 168.000],
  ["M9", 208.080, 168.000],
  ["M9", 268.080, 24.000],
  ["M9", 256.080, 24.000],
  ["M9", 316.080, 72.000],
  ["M9", 304.080, 72.000],
  ["M9", 316.080, 168.000],
  ["M9", 304.080, 168.000],
  ["M9", 364.080, 24.000],
  ["M9", 352.080, 24.000],
  ["M9", 412.080, 168.000],
  ["M9", 400.080, 168.000],
  ["M9", 460.080, 24.000],
  ["M9", 448.080, 24.000],
  ["M9", 460.080, 120.000],
  ["M9", 448.080, 120.000],
]
# End of bump feed points

# ---------------------------------------------------------------
# Port budgets the locked limits leave open
# ---------------------------------------------------------------
# stop_fault is timed as the host ports are, since no budget is given
# for it. The scan ports carry nothing in func and have none.
[[timing.port]]
name      = "stop_fault*"
modes     = ["func"]
output_ns = [0.0, 0.380]

# In shift and capture every port is held at 40% of the scan period, as the scan ports are.
[[timing.port]]
name       = "*"
modes      = ["shift", "capture"]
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

# The top's reset synchronizer drives its fan-out through the test bypass
# mux, which the functional mode holds on the synchronized side.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_reset_fanout.root_rst_n"]
reason = "test_mode = 0 holds the reset synchronizer's bypass mux on its last register, so the raw ring reset reaches the fan-out root only in test mode"

# ---------------------------------------------------------------
# Crossings into the tiles
# ---------------------------------------------------------------
# Each tile checks its own synchronizers in its own sign-off run. At this
# level a tile is its timing view, and its pins belong to both of its
# clocks.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["c*_rst_n"]
to     = ["u_stop*.clu_rst_n"]
reason = "the asynchronous cluster reset enters tile k only at clu_rst_n, where the tile's reset synchronizers take it into both of its clock domains"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_reset_fanout.stop_rst_n"]
to     = ["u_stop*.ring_rst_n"]
reason = "the registered ring reset enters each tile at ring_rst_n, where a ring-domain register and the tile's cluster-domain reset synchronizer take it"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_stop*.scan_in"]
reason = "the functional mode holds scan_en at 0, so scan_in reaches only the tiles' deselected scan inputs"

# ---------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------
# A best-effort destination that is disabled with a non-zero limit, or
# enabled with a zero limit, must stay blocked at the cluster port after
# later writes to the stop's other registers.
[[fault]]
name  = "best_effort_view"
patch = "tests/cases/rtl_faults/best_effort_view.patch"
fails = "bench:run/test=faults"
