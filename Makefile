# ---------------------------------------------------------------
# Makefile  Build of chobe-ring from RTL to hand-off views
# ---------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.DEFAULT_GOAL := synth

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
LEVELS              := ring_stop chobe_ring
DEFAULT_CONNECTIONS := 5
CONNECTIONS         ?= $(DEFAULT_CONNECTIONS)
THREADS             ?= 8

# A trial with another CONNECTIONS value builds into a folder of its own
# (build/ring_stop-connections3), from whose name its rules take level and value.
variant        := $(if $(filter $(DEFAULT_CONNECTIONS),$(CONNECTIONS)),,-connections$(CONNECTIONS))
level_dir       = build/$(1)$(variant)
level_of        = $(firstword $(subst -connections, ,$(1)))
connections_of  = $(or $(word 2,$(subst -connections, ,$(1))),$(DEFAULT_CONNECTIONS))

RTL_LIST    := rtl/files.f
RTL_SOURCES := $(sort $(shell find rtl -type f \( -name '*.sv' -o -name '*.svh' -o -name '*.v' -o -name '*.f' \) 2>/dev/null))
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# ---------------------------------------------------------------
# Kit
# ---------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# The first flavour gives the flops and clock gates, the others logic only.
VT_LIST ?= RVT LVT

corner_libs = $(foreach vt,$(VT_LIST), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_$(1)_nldm_220123.lib

SLOW_LIBS := $(strip $(call corner_libs,SS))
FAST_LIBS := $(strip $(call corner_libs,FF))
KIT_LEFS  := $(LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# Weak cells that the platform bars, scan flops until the scan swap, every
# clock gate but the smallest, and DFFHQx4, which has no scan twin.
DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* \
                   ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                   DFFHQx4_ASAP7_75t_*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

# ---------------------------------------------------------------
# Tools
# ---------------------------------------------------------------
include tools/tools.mk
include tools/timer.mk
include tools/equiv.mk

# ---------------------------------------------------------------
# Content keys
# ---------------------------------------------------------------
# A stage's key holds one digest of its input files and settings. Its rule
# runs on every call and rewrites the key only when that digest changes, so
# a stage that depends on its key alone reruns on a change of content, never
# on a date. Use: KEY: FORCE, with the recipe $(call content_key,FILES,SETTINGS).
define content_key
$(shell mkdir -p $(@D))$(file >$@.settings,$(strip $(2)))
@sha256sum $@.settings $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Keys and stage outputs are kept, though some are only steps towards a target.
.SECONDARY:

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
# chobe_ring takes each tile as a hardened block, so only its own cells
# are synthesized.
synth_sdc   = constraints/$(call level_of,$(1))_func.sdc
synth_boxes = $(if $(filter chobe_ring,$(call level_of,$(1))),ring_stop)

build/%/synth.key: FORCE
	$(call content_key,$(RTL_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk $(call synth_sdc,$*) $(SIGNOFF_SDC),\
	    $(SYNTH_SETTINGS) $(call connections_of,$*))

build/%/synth.v: build/%/synth.key
	@echo "synthesis: $(call level_of,$*), CONNECTIONS=$(call connections_of,$*), in $(@D)"
	@$(call synthesize,$(call level_of,$*),$(@D),$(call connections_of,$*),$(call synth_boxes,$*),$(call synth_sdc,$*)) \
	    > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log | sed 's/^Note: //'
	@cat $(@D)/synth.flavours

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $$(call level_dir,$$*)/synth.v

# ---------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------
.PHONY: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: $$(call level_dir,$$*)/equiv/pass

# ---------------------------------------------------------------
# Later stages
# ---------------------------------------------------------------
# Floorplan, power grid, placement and scan
-include flow/flow.mk

# Project checks and simulation
-include mk/checks.mk
-include mk/reports.mk
-include mk/sim.mk
include mk/bench.mk

# Protocol models, outside continuous integration
-include protocol/protocol.mk

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------
include mk/ci.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/views_check.mk
include mk/pictures.mk

# ---------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level) build/$(level)-connections*)
