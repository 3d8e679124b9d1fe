# ---------------------------------------------------------------
# ring_stop.common.toml  Stop tile sign-off settings of every layout
# ---------------------------------------------------------------
design = "designs/ring_stop.json"

# In capture the ring domain runs on scan_clk from the ring_clk pin and the
# cluster domain on scan_clk_cluster from the scan_clk pin: one clock at
# the top, with a fixed offset between the pins that the capture
# constraints give as source latency.
related_clocks = [["scan_clk", "scan_clk_cluster"]]

[[mode]]
name = "func"
sdc  = ["constraints/ring_stop_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ring_stop_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ring_stop_capture.sdc"]

[power]
workload = "test=workload +cluster_period_ns=1.0"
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

# The cluster port registers have a clock mux and a short tree of their
# own, so that the pin-timed budgets above keep their hold padding and
# clock-to-output small. They are clocked ahead of the queues' gated trees
# on purpose.
[[timing.offset]]
name   = ["u_cluster_input.*", "u_cluster_output.*"]
reason = "cluster port registers on their own short branch of clu_clk, because the cluster port budgets count from the clu_clk pin"

[[timing.port]]
name     = ["slot_sync", "ring_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "stop_fault"
modes     = ["func"]
output_ns = [0.0, 0.600]

# In shift and capture every port has 45% of the scan period outside the tile, so the
# top's 40% at its own pins leaves 5% for the top's wires.
[[timing.port]]
name       = "*"
modes      = ["shift", "capture"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# In shift and capture the cluster outputs and scan_out count from the
# cluster domain's clock pin, since the cluster port registers and the
# cluster-domain chains' last flops run well ahead of the mean arrival
# there. The ring outputs count from the ring domain's mean, as in func.
[[timing.port]]
name       = ["scan_out*", "clu_s_tready", "clu_s_tspace*",
              "clu_m_tvalid", "clu_m_tdata*", "clu_m_tlast", "clu_m_tid*", "clu_m_tdest*", "clu_m_tuser*"]
modes      = ["shift", "capture"]
output_pct = [0.0, 45.0]
against    = "pin"

# ---------------------------------------------------------------
# Scan, inserted after the floorplan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, so the synthesized netlist has no chains"

# ---------------------------------------------------------------
# Crossings between the ring and cluster clocks
# ---------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["g_injection[*].u_injection_queue.read_gray", "g_injection[*].u_injection_queue.write_gray",
          "u_best_effort_queue.read_gray", "u_best_effort_queue.write_gray",
          "u_ejection_output_queue.read_gray", "u_ejection_output_queue.write_gray",
          "u_cluster_input.tdest_toggle", "u_fault_flags.toggle_seen", "u_credit_registers.cluster_view"]
reason = "Gray-coded queue pointers, the TDEST fault request toggle and its acknowledge, which the sender holds until the acknowledge follows, and the registers' cluster view, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset_cluster_sync.stage1", "u_ring_reset_cluster_sync.stage2"]
reason = "the ring reset enters the cluster domain only through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["clu_rst_n"]
to     = ["u_cluster_reset_ring_sync.stage1", "u_cluster_reset_ring_sync.stage2",
          "u_cluster_reset_sync.stage1", "u_cluster_reset_sync.stage2"]
reason = "the cluster reset is asynchronous and enters both domains only through reset synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ejection_output_queue.g_entry[*].value"]
reason = "output queue words, read on the cluster clock only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from   = ["g_injection[*].u_injection_queue.g_entry[*].value", "u_best_effort_queue.g_entry[*].value"]
reason = "injection and best-effort queue words, read on the ring clock only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "static"
from   = ["stop_id"]
reason = "tied to the stop's number at the top and never changed"
