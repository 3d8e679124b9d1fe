# ---------------------------------------------------------------
# pnr.mk  Router command for the layout stages
# ---------------------------------------------------------------

# tools.mk gives both when the top Makefile includes it; these serve
# flow/flow.mk on its own.
THREADS ?= 8
PNR     ?= laypnr
lay_out ?= $(PNR) -exit -no_init -threads $(THREADS) $(1)
