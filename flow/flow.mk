# ---------------------------------------------------------------
# flow.mk  Floorplan, power grid and placement stages
# ---------------------------------------------------------------

-include tools/pnr.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE      ?= openroad -no_init -exit
BUILD        ?= build
LEVELS       := ring_stop chobe_ring

export PLATFORM_DIR

# ---------------------------------------------------------------
# Content keys
# ---------------------------------------------------------------
# A key is rewritten only when the digest of its inputs changes, so a
# stage reruns on a changed input and not on a new date alone.
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

# Run one stage script; a failed run leaves no output behind.
# $(1) script, $(2) log, $(3) outputs, $(4) extra environment
define run_stage
	@rm -f $(3)
	@echo "layout: $(1)"
	@env BUILD_DIR=$(@D) $(4) $(call lay_out,$(1)) > $(2) 2>&1 || { tail -40 $(2); rm -f $(3); exit 1; }
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------
# $(1) level, $(2) extra floorplan inputs, $(3) extra environment,
# $(4) extra grid outputs, $(5) extra placement outputs
define level_rules

SDC_$(1) ?= constraints/$(1)_func.sdc
ENV_$(1)  = SDC_FILE=$$(SDC_$(1)) $(3)

$(BUILD)/$(1)/floorplan.key: $(BUILD)/$(1)/synth.v $$(SDC_$(1)) flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl flow/scan.tcl flow/pins.tcl $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.key
	$$(call run_stage,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/2_floorplan.log,$$@,$$(ENV_$(1)))

$(BUILD)/$(1)/pdn.key: $(BUILD)/$(1)/2_floorplan.odb flow/$(1)/settings.tcl flow/$(1)/pdn.tcl FORCE
	$$(stamp)

PDN_OUT_$(1) = $(BUILD)/$(1)/3_pdn.odb $(4)

$$(PDN_OUT_$(1)) &: $(BUILD)/$(1)/pdn.key
	$$(call run_stage,flow/$(1)/pdn.tcl,$(BUILD)/$(1)/3_pdn.log,$$(PDN_OUT_$(1)),$$(ENV_$(1)))

$(BUILD)/$(1)/place.key: $(BUILD)/$(1)/3_pdn.odb $$(SDC_$(1)) flow/$(1)/settings.tcl flow/$(1)/place.tcl flow/scan.tcl FORCE
	$$(stamp)

PLACE_OUT_$(1) = $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/4_place.def $(BUILD)/$(1)/scan_chains.tsv $(5)

$$(PLACE_OUT_$(1)) &: $(BUILD)/$(1)/place.key
	$$(call run_stage,flow/$(1)/place.tcl,$(BUILD)/$(1)/4_place.log,$$(PLACE_OUT_$(1)),$$(ENV_$(1)))

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/4_place.def flow/picture.tcl
	@echo "picture: $$@"
	@env QT_QPA_PLATFORM=offscreen SETTINGS=flow/$(1)/settings.tcl DEF_FILE=$$< IMAGE_FILE=$$@ $(3) \
	  $$(PICTURE) flow/picture.tcl > $(BUILD)/$(1)/place.png.log 2>&1 || { tail -20 $(BUILD)/$(1)/place.png.log; exit 1; }

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) check-floorplan-$(1)
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $$(PDN_OUT_$(1))
place-$(1): $$(PLACE_OUT_$(1)) $(BUILD)/$(1)/place.png

check-floorplan-$(1): $(BUILD)/$(1)/4_place.odb
	@env BUILD_DIR=$(BUILD)/$(1) SETTINGS=flow/$(1)/settings.tcl LIMITS=signoff/$(1).limits.toml $(3) \
	  $(call lay_out,flow/check_floorplan.tcl)

endef

TILE_LEF = $(BUILD)/ring_stop/ring_stop.lef

$(eval $(call level_rules,ring_stop,,,,$(TILE_LEF)))
$(eval $(call level_rules,chobe_ring,$(TILE_LEF),MACRO_LEFS=$(TILE_LEF),$(BUILD)/chobe_ring/bumps.tsv))

# ---------------------------------------------------------------
# Floorplan check against a bad input
# ---------------------------------------------------------------
# The settings in tests/cases ask for a utilization that the placed
# tile does not have, so the check must fail on them.
.PHONY: check-floorplan-fails
check-floorplan-fails: $(BUILD)/ring_stop/4_place.odb
	@if env BUILD_DIR=$(BUILD)/ring_stop SETTINGS=tests/cases/floorplan_bad_utilization.tcl \
	    LIMITS=signoff/ring_stop.limits.toml $(call lay_out,flow/check_floorplan.tcl) > $(BUILD)/ring_stop/check_bad.log 2>&1; then \
	  echo "check-floorplan-fails: the check passed a tile at the wrong utilization"; exit 1; \
	else \
	  grep -q '^FAIL utilization' $(BUILD)/ring_stop/check_bad.log || { tail -20 $(BUILD)/ring_stop/check_bad.log; exit 1; }; \
	  echo "check-floorplan-fails: failed as expected on the wrong utilization"; \
	fi

.PHONY: layout-place check-floorplan
layout-place: $(foreach level,$(LEVELS),place-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level)) check-floorplan-fails

