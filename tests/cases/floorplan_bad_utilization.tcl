# ---------------------------------------------------------------
# floorplan_bad_utilization.tcl  Tile settings at a wrong utilization
# ---------------------------------------------------------------

source flow/ring_stop/settings.tcl

set core_utilization   0.70
