# ---------------------------------------------------------------
# pnr.mk  Router command and settings for the layout stages
# ---------------------------------------------------------------

# tools.mk gives both when the top Makefile includes it; these serve
# flow/flow.mk on its own.
THREADS ?= 8
PNR     ?= laypnr
lay_out ?= $(PNR) -exit -no_init -threads $(THREADS) $(1)

# Settings that the placement stage applies and the database keeps. The
# router's repairs otherwise buffer nets into and over the tiles against
# crosstalk that no limit asks for, about 5,000 buffers at the top.
export ROUTER_SETTINGS := set_signoff_parts -noise_cures 0

# Settings of the timer for the hand-off's timing views and the checks
# that compare them. By default the router's timer takes the inputs of a
# gate that carry one signal as switching together, which made the
# tile's views up to 17 ps pessimistic on the cluster stream hold arcs
# against OpenROAD's timer, which times them one at a time.
TIMER_SETTINGS := set_joint_inputs 0
