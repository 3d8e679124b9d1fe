# ---------------------------------------------------------------
# flow.mk  Layout stages from floorplan to hand-off views
# ---------------------------------------------------------------

-include tools/pnr.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE      ?= openroad -no_init -exit
OPEN_TIMER   ?= openroad -no_splash -no_init -threads 1 -exit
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
# CPUS (a taskset list such as 0-7) pins a run to its own cores.
CPUS ?=
pinned = $(if $(CPUS),taskset -c $(CPUS))

define run_stage
	@rm -f $(3)
	@echo "layout: $(1)"
	@env BUILD_DIR=$(@D) $(4) $(pinned) $(call lay_out,$(1)) > $(2) 2>&1 || { tail -40 $(2); rm -f $(3); exit 1; }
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

$(BUILD)/$(1)/place.key: $(BUILD)/$(1)/3_pdn.odb $$(SDC_$(1)) flow/$(1)/settings.tcl flow/$(1)/place.tcl flow/scan.tcl tools/pnr.mk FORCE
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

# The top is built on the routed tile's views, so that its layout and
# sign-off read the same abstract and timing.
TILE_DIR   = $(BUILD)/ring_stop
TILE_LEF   = $(TILE_DIR)/views/ring_stop.lef
TILE_LIBS  = $(foreach corner,SS TT FF,$(TILE_DIR)/views/ring_stop_$(corner).lib)
TILE_VIEWS = $(TILE_LEF) $(TILE_LIBS)
TOP_ENV    = MACRO_LEFS=$(TILE_LEF) TILE_DIR=$(TILE_DIR) OPEN_EXTRACT='$(OPEN_TIMER)'

$(eval $(call level_rules,ring_stop,,,,$(TILE_DIR)/ring_stop.lef))
$(eval $(call level_rules,chobe_ring,$(TILE_VIEWS),$(TOP_ENV),$(BUILD)/chobe_ring/bumps.tsv))

# ---------------------------------------------------------------
# Clock tree, routing and final views of one level
# ---------------------------------------------------------------
# $(1) level, $(2) extra inputs, $(3) extra environment,
# $(4) extra final outputs, $(5) block layouts for the GDS
KLAYOUT    ?= klayout
CELL_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS    = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STAGE_TCL   = flow/modes.tcl flow/summary.tcl

define late_rules

# A grouped target may hold a file below the level's folder, so the
# folder is named here and not taken from the target.
LATE_ENV_$(1) = $$(ENV_$(1)) BUILD_DIR=$(BUILD)/$(1) SHIFT_SDC_FILE=$$(SHIFT_SDC_$(1)) CAPTURE_SDC_FILE=$$(CAPTURE_SDC_$(1))
SHIFT_SDC_$(1) ?= constraints/$(1)_shift.sdc
CAPTURE_SDC_$(1) ?= constraints/$(1)_capture.sdc

$(BUILD)/$(1)/cts.key: $(BUILD)/$(1)/4_place.odb $$(SDC_$(1)) $$(SHIFT_SDC_$(1)) flow/$(1)/settings.tcl flow/$(1)/cts.tcl flow/eco.tcl $(STAGE_TCL) $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/cts.key
	$$(call run_stage,flow/$(1)/cts.tcl,$(BUILD)/$(1)/5_cts.log,$$@ $(BUILD)/$(1)/5_cts.summary,$$(LATE_ENV_$(1)))

$(BUILD)/$(1)/route.key: $(BUILD)/$(1)/5_cts.odb $$(SDC_$(1)) $$(SHIFT_SDC_$(1)) flow/$(1)/settings.tcl flow/$(1)/route.tcl $(STAGE_TCL) $(2) FORCE
	$$(stamp)

ROUTE_OUT_$(1) = $(BUILD)/$(1)/6_route.odb $(BUILD)/$(1)/6_route.summary

$$(ROUTE_OUT_$(1)) &: $(BUILD)/$(1)/route.key
	$$(call run_stage,flow/$(1)/route.tcl,$(BUILD)/$(1)/6_route.log,$$(ROUTE_OUT_$(1)),$$(LATE_ENV_$(1)))

# The ECO pads the hold that extraction shows on the routed database and
# routes the nets that it touched. The final views are written behind it.
$(BUILD)/$(1)/eco.key: $(BUILD)/$(1)/6_route.odb $$(SDC_$(1)) $$(SHIFT_SDC_$(1)) $$(CAPTURE_SDC_$(1)) flow/$(1)/settings.tcl flow/$(1)/eco.tcl flow/eco.tcl $(STAGE_TCL) $(2) FORCE
	$$(stamp)

ECO_OUT_$(1) = $(BUILD)/$(1)/7_eco.odb $(BUILD)/$(1)/7_eco.summary

$$(ECO_OUT_$(1)) &: $(BUILD)/$(1)/eco.key
	$$(call run_stage,flow/$(1)/eco.tcl,$(BUILD)/$(1)/7_eco.log,$$(ECO_OUT_$(1)),$$(LATE_ENV_$(1)))

$(BUILD)/$(1)/final.key: $(BUILD)/$(1)/7_eco.odb $$(SDC_$(1)) $$(SHIFT_SDC_$(1)) flow/$(1)/settings.tcl flow/$(1)/final.tcl flow/abstract.tcl $(STAGE_TCL) FORCE
	$$(stamp)

FINAL_OUT_$(1) = $(BUILD)/$(1)/8_final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(4)

$$(FINAL_OUT_$(1)) &: $(BUILD)/$(1)/final.key
	$$(call run_stage,flow/$(1)/final.tcl,$(BUILD)/$(1)/8_final.log,$$(FINAL_OUT_$(1)),$$(LATE_ENV_$(1)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/stream.py $(5)
	@echo "stream: $$@"
	@rm -f $$@
	@$(KLAYOUT) -zz -r flow/stream.py -rd design=$(1) -rd def_file=$$< -rd out_file=$$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(CELL_LEFS) $(filter %.lef,$(2))" -rd gds_files="$(CELL_GDS) $(5)" \
	  > $(BUILD)/$(1)/final.gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/final.gds.log; rm -f $$@; exit 1; }

$(BUILD)/$(1)/route.png: $(BUILD)/$(1)/final.def flow/picture.tcl flow/$(1)/settings.tcl
	@echo "picture: $$@"
	@env QT_QPA_PLATFORM=offscreen SETTINGS=flow/$(1)/settings.tcl DEF_FILE=$$< IMAGE_FILE=$$@ $(3) \
	  RESOLUTION_SETTING=route_resolution $$(PICTURE) flow/picture.tcl > $(BUILD)/$(1)/route.png.log 2>&1 || { tail -20 $(BUILD)/$(1)/route.png.log; exit 1; }

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
cts-$(1): $(BUILD)/$(1)/5_cts.odb
route-$(1): $$(ROUTE_OUT_$(1))
eco-$(1): $$(ECO_OUT_$(1))
final-$(1): $$(FINAL_OUT_$(1))
gds-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/route.png

endef

$(eval $(call late_rules,ring_stop,constraints/ring_stop_test_clocks.sdc,,$(TILE_LEF)))
$(eval $(call late_rules,chobe_ring,$(TILE_VIEWS) flow/chobe_ring/scan_bound.tcl flow/chobe_ring/clock_balance.tcl flow/handoff/extract.tcl,$(TOP_ENV),,$(TILE_DIR)/final.gds))

# ---------------------------------------------------------------
# Tile timing views
# ---------------------------------------------------------------
# Each corner's view is written in a session of its own, from a copy of
# the functional SDC without its driving cells, on the extraction that
# sign-off times the tile with. The router's own gives about 7% more
# capacitance, which put the views' clock-to-output some 5 ps late at SS.
TILE_VIEW_SDC = $(TILE_DIR)/views/ring_stop_views.sdc

$(TILE_VIEW_SDC): $(SDC_ring_stop)
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

$(TILE_DIR)/views/ring_stop_%.lib: $(TILE_DIR)/8_final.odb $(TILE_DIR)/handoff/spef $(TILE_VIEW_SDC) flow/ring_stop/views.tcl
	@rm -f $@
	@echo "layout: flow/ring_stop/views.tcl, $*"
	@env BUILD_DIR=$(TILE_DIR) CORNER=$* VIEW_SDC=$(TILE_VIEW_SDC) SPEF_FILE=$(TILE_DIR)/handoff/ring_stop.spef $(pinned) $(call lay_out,flow/ring_stop/views.tcl) \
	  > $(TILE_DIR)/views/ring_stop_$*.log 2>&1 || { tail -40 $(TILE_DIR)/views/ring_stop_$*.log; rm -f $@; exit 1; }

.PHONY: views-ring_stop layout
views-ring_stop: $(TILE_VIEWS) $(TILE_DIR)/final.spef $(TILE_DIR)/final.v

layout: gds-ring_stop views-ring_stop gds-chobe_ring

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

