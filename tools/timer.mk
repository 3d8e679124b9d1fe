# ---------------------------------------------------------------
# timer.mk  Router timer settings for the hand-off's timing views
# ---------------------------------------------------------------

# By default the router's timer takes the inputs of a gate that carry one
# signal as switching together, which made the tile's views up to 17 ps
# pessimistic on the cluster stream hold arcs against OpenROAD's timer,
# which times them one at a time. The hand-off's views and the checks that
# compare them take this setting. It stands apart from pnr.mk, whose
# content the layout stages key on.
TIMER_SETTINGS := set_joint_inputs 0
