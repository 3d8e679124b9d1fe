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
