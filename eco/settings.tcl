# ---------------------------------------------------------------
# settings.tcl  Settings of the capture-mode ECO
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Top: scan clock leaves
# ---------------------------------------------------------------
# A tile's cluster-domain registers trail its scan_clk pin by 376.2 ps on
# average at SS, and its ring-domain registers trail its ring_clk pin by
# 241.1 ps (run 15), so both domains are in step when the ring_clk pin
# trails the scan_clk pin by the difference.
set scan_pin_offset_target 135.1

# ---------------------------------------------------------------
# Tile: hold margins
# ---------------------------------------------------------------
# Every functional hold check of the tile is brought to 17 ps at FF where
# its setup slack allows, which leaves 15 ps to sign-off's timer, and
# every other one to 10 ps. Sign-off's capture sessions take another
# reference register for the port budgets, which read one link input 8 ps
# worse than here (run 16). The capture scenes take the pin offset budget
# of the capture constraints at their own corner.
set eco_fast_hold_margin 17
set eco_slow_hold_margin 10

# The hold repair leaves every path at least 20 ps of setup slack. The
# smallest delay cell, about 25 ps at SS, then tops up each hold check
# whose path has 35 ps of setup slack to give.
set eco_repair_setup_margin 20
set eco_top_up_cell         HB1xp67_ASAP7_75t_R
set eco_tile_setup_reserve  35
