# ---------------------------------------------------------------
# handoff.mk  Hand-off views of both levels and their checks
# ---------------------------------------------------------------

HANDOFF        := build/handoff
HANDOFF_LEVELS := ring_stop chobe_ring
HANDOFF_MODES  := func shift capture
HANDOFF_LIBS   := build/handoff_libs
OPEN_TIMER     ?= openroad -no_splash -no_init -threads 1 -exit

# Power reports and IR maps are written under REPORTS_DIR by their own
# target. With REPORTS_REQUIRED at no, a hand-off without them is allowed.
REPORTS_DIR      ?= build/reports
REPORTS_REQUIRED ?= yes

# ---------------------------------------------------------------
# Shipped layouts and their sign-off runs
# ---------------------------------------------------------------
# The views are made from the shipped layouts, one folder a level with
# 8_final.odb, final.def, final.v, final.spef and final.gds, and for the
# tile its LEF and Liberty in views/. What the hand-off derives from a
# layout is written below that layout's folder (handoff/, and views/ of
# the top), so that layouts of two releases never share a derived file.
SHIPPED_DIR  ?= build
SIGNOFF_RUNS ?= build/signoff

SHIPPED_RUN_ring_stop  ?= ring_stop
SHIPPED_RUN_chobe_ring ?= chobe_ring

SHIPPED_TILE      := $(SHIPPED_DIR)/ring_stop
SHIPPED_TOP       := $(SHIPPED_DIR)/chobe_ring
SHIPPED_TILE_LEF  := $(SHIPPED_TILE)/views/ring_stop.lef
SHIPPED_TILE_LIBS := $(foreach corner,SS TT FF,$(SHIPPED_TILE)/views/ring_stop_$(corner).lib)

# The bump list is the top's grid stage's, which the ECO does not change.
BUMP_LIST := $(BUILD)/chobe_ring/bumps.tsv

handoff_env = PLATFORM_DIR=$(PLATFORM_DIR) TILE_DIR=$(SHIPPED_TILE) GATE_LIB_DIR=$(HANDOFF_LIBS)

# ---------------------------------------------------------------
# Clock gate libraries as sign-off times them
# ---------------------------------------------------------------
# The kit's clock gates carry an enable condition on the CLK to GCLK arc,
# under which the timer passes no edge through a gate whose enable is held,
# and leaves its registers untimed. The check reads copies of the
# sequential libraries without that condition, made here outside the
# repository, so that every gated register is timed as sign-off times it.
GATE_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(HANDOFF_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF_LIBS)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational/{n;s/when : "(ENA) + (!ENA \* SE)";$$//}' $< > $@

# ---------------------------------------------------------------
# Parasitics, one extraction for every corner
# ---------------------------------------------------------------
# The router's own extraction gives about 7% more capacitance than the
# one sign-off times with (6 ps less setup slack on the tile at SS), so
# the hand-off SPEF is extracted by OpenROAD from the final DEF, with the
# kit's rules and via resistances, as sign-off extracts it.
#
# The tile's timing views are written from this extraction too, so the
# rule serves any layout folder, the flow's as well as the shipped one.
%/handoff/spef: %/final.def flow/handoff/extract.tcl $$(if $$(filter chobe_ring,$$(notdir $$*)),$(SHIPPED_TILE_LEF))
	@mkdir -p $(@D)
	@echo "extract: $(notdir $*)"
	@env $(handoff_env) LEVEL=$(notdir $*) BUILD_DIR=$* SPEF_FILE=$(@D)/$(notdir $*).spef \
	  $(OPEN_TIMER) flow/handoff/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	@grep -q '^\*D_NET' $(@D)/$(notdir $*).spef
	@touch $@

# ---------------------------------------------------------------
# Stand-alone constraints
# ---------------------------------------------------------------

# Each corner gets a file of its own, written in a session with that
# corner alone, because each budget's reference register is the one
# nearest the mean arrival at the corners loaded, and with both loaded the
# top's shift budgets took a register 1.7 ps from the one of SS alone.
#
# The tile's capture constraints take the source latency of ring_clk by
# corner from SIGNOFF_CORNER, which the writer sets to its own corner, and
# the written file holds that latency as a number.
HANDOFF_CORNERS := SS TT FF

define handoff_sdc_rule
$(SHIPPED_DIR)/$(1)/handoff/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc $(wildcard constraints/$(1)_test_clocks.sdc) $(SHIPPED_DIR)/$(1)/handoff/spef $(SHIPPED_DIR)/$(1)/final.def flow/handoff/sdc.tcl $(GATE_LIBS) $(if $(filter chobe_ring,$(1)),$(SHIPPED_TILE_LIBS))
	@echo "constraints: $(1) $(2) $(3)"
	@env $(handoff_env) LEVEL=$(1) CORNER=$(3) BUILD_DIR=$(SHIPPED_DIR)/$(1) \
	  SPEF_FILE=$(SHIPPED_DIR)/$(1)/handoff/$(1).spef SDC_FILE=$$< OUTPUT_SDC=$$@ \
	  $(OPEN_TIMER) flow/handoff/sdc.tcl > $(SHIPPED_DIR)/$(1)/handoff/sdc_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(SHIPPED_DIR)/$(1)/handoff/sdc_$(2)_$(3).log; rm -f $$@; exit 1; }
	@grep -h '^sdc: ' $(SHIPPED_DIR)/$(1)/handoff/sdc_$(2)_$(3).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(SHIPPED_DIR)/$(1)/handoff/$(1)_$(mode)_$(corner).sdc))

# ---------------------------------------------------------------
# Top abstract
# ---------------------------------------------------------------
TOP_VIEWS    := $(SHIPPED_TOP)/views

$(TOP_VIEWS)/chobe_ring.lef: $(SHIPPED_TOP)/8_final.odb $(BUMP_LIST) flow/handoff/top_abstract.tcl flow/handoff/supply_pins.py
	@mkdir -p $(@D)
	@echo "abstract: chobe_ring"
	@env $(handoff_env) BUILD_DIR=$(SHIPPED_TOP) OUTPUT_LEF=$@.raw $(call lay_out,flow/handoff/top_abstract.tcl) \
	  > $(TOP_VIEWS)/chobe_ring_lef.log 2>&1 || { tail -20 $(TOP_VIEWS)/chobe_ring_lef.log; exit 1; }
	@python3 flow/handoff/supply_pins.py $@.raw $(BUMP_LIST) $@

# ---------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------
# Each level's views are written for func, shift and capture, one mode
# and corner a session, from copies of the mode's constraints without
# driving cells (the tile's copies keep its test clock file beside them,
# which they read from their own folder). They are written with the
# timer settings of tools/pnr.mk, under which a gate's inputs that carry
# one signal are timed one at a time, as OpenROAD's timer does. The tile's
# own views in its layout folder, which the top's layout and sign-off
# read, are written by the flow without them, so the hand-off's tile views
# stand in a folder of their own. The top's view of a mode reads the
# tile's hand-off view of the same mode and corner.
TEST_MODES        := shift capture
TILE_HANDOFF_VIEWS = $(SHIPPED_TILE)/handoff/views
handoff_view_dir   = $(if $(filter ring_stop,$(1)),$(TILE_HANDOFF_VIEWS),$(TOP_VIEWS))
handoff_view_name  = $(2)_$(if $(filter func,$(1)),,$(1)_)$(3)
handoff_view       = $(call handoff_view_dir,$(1))/$(call handoff_view_name,$(2),$(1),$(3)).lib

$(TILE_HANDOFF_VIEWS)/ring_stop_%_views.sdc: constraints/ring_stop_%.sdc constraints/ring_stop_test_clocks.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@
	@cp constraints/ring_stop_test_clocks.sdc $(@D)/

$(TILE_HANDOFF_VIEWS)/ring_stop.lef: $(SHIPPED_TILE_LEF)
	@mkdir -p $(@D)
	@cp $< $@

$(TOP_VIEWS)/chobe_ring_%_views.sdc: constraints/chobe_ring_%.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

define view_rules
$(call handoff_view,ring_stop,$(1),$(2)): $(SHIPPED_TILE)/8_final.odb $(SHIPPED_TILE)/handoff/spef $(TILE_HANDOFF_VIEWS)/ring_stop_$(1)_views.sdc flow/ring_stop/views.tcl
	@rm -f $$@
	@echo "timing view: ring_stop $(1) $(2)"
	@env $(handoff_env) BUILD_DIR=$(SHIPPED_TILE) MODE=$(1) CORNER=$(2) SIGNOFF_CORNER=$(2) OUTPUT_DIR=$(TILE_HANDOFF_VIEWS) \
	  VIEW_SDC=$(TILE_HANDOFF_VIEWS)/ring_stop_$(1)_views.sdc SPEF_FILE=$(SHIPPED_TILE)/handoff/ring_stop.spef \
	  TIMER_SETTINGS='$(TIMER_SETTINGS)' $(call lay_out,flow/ring_stop/views.tcl) \
	  > $(TILE_HANDOFF_VIEWS)/$(call handoff_view_name,$(1),ring_stop,$(2)).log 2>&1 \
	  || { tail -20 $(TILE_HANDOFF_VIEWS)/$(call handoff_view_name,$(1),ring_stop,$(2)).log; rm -f $$@; exit 1; }

$(call handoff_view,chobe_ring,$(1),$(2)): $(SHIPPED_TOP)/8_final.odb $(SHIPPED_TOP)/handoff/spef $(TOP_VIEWS)/chobe_ring_$(1)_views.sdc \
                                           $(call handoff_view,ring_stop,$(1),$(2)) flow/handoff/top_views.tcl
	@rm -f $$@
	@echo "timing view: chobe_ring $(1) $(2)"
	@env $(handoff_env) BUILD_DIR=$(SHIPPED_TOP) MODE=$(1) CORNER=$(2) SPEF_FILE=$(SHIPPED_TOP)/handoff/chobe_ring.spef \
	  VIEW_SDC=$(TOP_VIEWS)/chobe_ring_$(1)_views.sdc TILE_VIEW=$(call handoff_view,ring_stop,$(1),$(2)) OUTPUT_LIB=$$@ \
	  TIMER_SETTINGS='$(TIMER_SETTINGS)' $(call lay_out,flow/handoff/top_views.tcl) \
	  > $(TOP_VIEWS)/$(call handoff_view_name,$(1),chobe_ring,$(2)).log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/$(call handoff_view_name,$(1),chobe_ring,$(2)).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_rules,$(mode),$(corner)))))

# Every view of a level, func first
level_libs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(1),$(mode),$(corner))))

# ---------------------------------------------------------------
# Pin order and sensor sites
# ---------------------------------------------------------------
$(SHIPPED_DIR)/%/handoff/pins.tsv: $(SHIPPED_DIR)/%/final.def flow/pin_order.py
	@mkdir -p $(@D)
	@python3 flow/pin_order.py $< $@

SENSOR_SITES := $(HANDOFF)/sensor_site/sensor_sites.txt

$(SENSOR_SITES): $(SHIPPED_TILE)/final.def $(SHIPPED_TOP)/final.def $(BUMP_LIST) flow/handoff/sensor_sites.py
	@mkdir -p $(@D)
	@python3 flow/handoff/sensor_sites.py $(SHIPPED_TILE)/final.def $(SHIPPED_TOP)/final.def $(BUMP_LIST) $@

# ---------------------------------------------------------------
# Hand-off folder
# ---------------------------------------------------------------
level_views = $(SHIPPED_DIR)/$(1)/final.gds $(SHIPPED_DIR)/$(1)/final.v $(SHIPPED_DIR)/$(1)/views/$(1).lef \
              $(call level_libs,$(1)) \
              $(call handoff_sdcs,$(1)) \
              $(SHIPPED_DIR)/$(1)/handoff/spef $(SHIPPED_DIR)/$(1)/handoff/pins.tsv

# Besides the views, the hand-off runs their checks: the read-back, the
# stand-alone SDC against the sign-off runs (so sign-off comes first), the
# tile pin offset and link minimums on the shipped top, and it renews the
# pictures and cell counts.
.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call level_views,$(level))) $(SENSOR_SITES) check-handoff-views \
         check-views-timing check-handoff-sdc check-pin-offset check-link-minimum pictures cell-counts \
         $(if $(filter yes,$(REPORTS_REQUIRED)),power-reports ir-maps)
	@find $(HANDOFF) -mindepth 1 -maxdepth 1 ! -name sensor_site -exec rm -rf {} +
	@mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level))
	@$(foreach level,$(HANDOFF_LEVELS), \
	  cp $(SHIPPED_DIR)/$(level)/final.gds $(HANDOFF)/$(level)/$(level).gds && \
	  cp $(SHIPPED_DIR)/$(level)/final.v $(HANDOFF)/$(level)/$(level).v && \
	  cp $(SHIPPED_DIR)/$(level)/views/$(level).lef $(call level_libs,$(level)) $(HANDOFF)/$(level)/ && \
	  cp $(call handoff_sdcs,$(level)) $(HANDOFF)/$(level)/ && \
	  $(foreach corner,SS TT FF,cp $(SHIPPED_DIR)/$(level)/handoff/$(level).spef $(HANDOFF)/$(level)/$(level)_$(corner).spef &&) \
	  cp $(SHIPPED_DIR)/$(level)/handoff/pins.tsv $(HANDOFF)/$(level)/$(level)_pins.tsv && ) true
	@cp views/sensor_site.lef views/sensor_site.v $(HANDOFF)/sensor_site/
	@if [ -d $(REPORTS_DIR) ]; then mkdir -p $(HANDOFF)/reports && \
	   cd $(REPORTS_DIR) && cp --parents $(patsubst $(REPORTS_DIR)/%,%,$(HANDOFF_REPORTS)) $(abspath $(HANDOFF))/reports/; \
	 elif [ "$(REPORTS_REQUIRED)" = yes ]; then echo "handoff: $(REPORTS_DIR) is missing (power reports and IR maps)"; exit 1; \
	 else echo "handoff: $(REPORTS_DIR) is missing and left out, as REPORTS_REQUIRED=$(REPORTS_REQUIRED)"; fi
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF)"

# ---------------------------------------------------------------
# Hand-off constraints against sign-off
# ---------------------------------------------------------------
# The router's timer differs from sign-off's by up to 2 ps on the tile's
# gated clock paths at FF, so the check runs in OpenROAD's timer, the one
# sign-off uses, on the final netlist and the hand-off SPEF.
HANDOFF_CHECK_DIR := build/checks/handoff_sdc

# $(call handoff_check,LEVEL,MODE,CORNER,SDC,LOG)
handoff_check = env $(handoff_env) LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC_FILE=$(4) NETLIST=$(SHIPPED_DIR)/$(1)/final.v \
                SPEF_FILE=$(SHIPPED_DIR)/$(1)/handoff/$(1).spef REPORT=$(SIGNOFF_RUNS)/$(SHIPPED_RUN_$(1))/report.json \
                timeout 900 $(OPEN_TIMER) checks/handoff_sdc.tcl > $(5) 2>&1 || true

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(level)-$(mode)-$(corner))))

.PHONY: check-handoff-sdc
check-handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sdcs,$(level)) $(SHIPPED_DIR)/$(level)/handoff/spef)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(foreach run,$(HANDOFF_CHECKS),$(call handoff_check,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),$(word 3,$(subst -, ,$(run))),$(SHIPPED_DIR)/$(word 1,$(subst -, ,$(run)))/handoff/$(subst -,_,$(run)).sdc,$(HANDOFF_CHECK_DIR)/$(run).log);)
	$(call judge_log,$(foreach run,$(HANDOFF_CHECKS),$(HANDOFF_CHECK_DIR)/$(run).log),check-handoff-sdc)

# The bad input lowers the bound on the tile's scan_in ports in func
# from 500 to 490 ps, which carries the worst setup path at SS, so that
# slack must come out 10 ps below sign-off.
HANDOFF_BAD := tests/cases/checks/handoff_sdc_bad

.PHONY: check-handoff-sdc-fails
check-handoff-sdc-fails: $(SHIPPED_TILE)/handoff/ring_stop_func_SS.sdc $(SHIPPED_TILE)/handoff/spef
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@sed -f $(HANDOFF_BAD)/change.sed $< > $(HANDOFF_CHECK_DIR)/bad_func.sdc
	@test "$$(diff $< $(HANDOFF_CHECK_DIR)/bad_func.sdc | grep -c '^>')" -eq 1 || { echo "check-handoff-sdc-fails: the change did not apply to one line"; exit 1; }
	@$(call handoff_check,ring_stop,func,SS,$(HANDOFF_CHECK_DIR)/bad_func.sdc,$(HANDOFF_CHECK_DIR)/bad_func_SS.log)
	@grep -h '^FIGURE \|^PASS \|^FAIL ' $(HANDOFF_CHECK_DIR)/bad_func_SS.log || true
	@if grep -q '^FAIL check-handoff-sdc ring_stop func SS setup' $(HANDOFF_CHECK_DIR)/bad_func_SS.log; then \
	  echo "check-handoff-sdc-fails: failed as expected on the changed bound"; \
	else \
	  echo "check-handoff-sdc-fails: the check did not fail on its bad input"; exit 1; \
	fi

# ---------------------------------------------------------------
# Views read back by another tool
# ---------------------------------------------------------------
# The layout tool writes the LEF and Liberty views, so OpenROAD reads
# them back: the ports of the final netlist against the LEF pins and the
# Liberty pins and buses of every corner, each Liberty after the kit's
# libraries of its corner, and the top's sensor sites against its LEF
# obstructions. Each mode's views are read in a session of their own,
# since the timer matches a second view of one cell at a corner against
# the first, arc by arc, and the modes' views differ in their arcs. A crash or a time-out without a verdict leaves a FAIL
# line of its own.
HANDOFF_VIEWS_DIR := build/checks/handoff_views

# $(call views_check,LEVEL,VIEW_DIR,LOG)
views_check = env $(handoff_env) LEVEL=$(1) NETLIST=$(SHIPPED_DIR)/$(1)/final.v VIEW_DIR=$(2) \
              $(if $(filter chobe_ring,$(1)),SENSOR_SITES=$(SENSOR_SITES)) \
              timeout 900 $(OPEN_TIMER) checks/handoff_views.tcl > $(3) 2>&1 \
              || { status=$$?; grep -q '^FAIL ' $(3) \
                   || echo "FAIL check-handoff-views $(1): the reader ended with exit $$status and no verdict (124 is a time-out)" >> $(3); }

.PHONY: check-handoff-views
check-handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(SHIPPED_DIR)/$(level)/views/$(level).lef \
                       $(call level_libs,$(level))) $(TILE_HANDOFF_VIEWS)/ring_stop.lef $(SENSOR_SITES)
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),MODES=$(mode) $(call views_check,$(level),$(call handoff_view_dir,$(level)),$(HANDOFF_VIEWS_DIR)/$(level)_$(mode).log);))
	$(call judge_log,$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS_DIR)/$(level)_$(mode).log)),check-handoff-views)

# The bad input renames the tile's stop_fault pin in its LEF and in its
# SS Liberty, so the check must name that pin as missing from both.
HANDOFF_RENAMED     := tests/cases/checks/handoff_view_renamed
HANDOFF_RENAMED_DIR := $(HANDOFF_VIEWS_DIR)/renamed

.PHONY: check-handoff-views-fails
check-handoff-views-fails: $(SHIPPED_TILE_LEF) $(SHIPPED_TILE_LIBS) $(HANDOFF_RENAMED)/rename.sed
	@rm -rf $(HANDOFF_RENAMED_DIR)
	@mkdir -p $(HANDOFF_RENAMED_DIR)
	@sed -f $(HANDOFF_RENAMED)/rename.sed $(SHIPPED_TILE_LEF) > $(HANDOFF_RENAMED_DIR)/ring_stop.lef
	@sed -f $(HANDOFF_RENAMED)/rename.sed $(SHIPPED_TILE)/views/ring_stop_SS.lib > $(HANDOFF_RENAMED_DIR)/ring_stop_SS.lib
	@cp $(SHIPPED_TILE)/views/ring_stop_TT.lib $(SHIPPED_TILE)/views/ring_stop_FF.lib $(HANDOFF_RENAMED_DIR)/
	@test "$$(diff $(SHIPPED_TILE_LEF) $(HANDOFF_RENAMED_DIR)/ring_stop.lef | grep -c '^>')" -eq 2 \
	  || { echo "check-handoff-views-fails: the change did not apply to the pin's two LEF lines"; exit 1; }
	@test "$$(diff $(SHIPPED_TILE)/views/ring_stop_SS.lib $(HANDOFF_RENAMED_DIR)/ring_stop_SS.lib | grep -c '^>')" -eq 1 \
	  || { echo "check-handoff-views-fails: the change did not apply to one Liberty line"; exit 1; }
	@MODES=func $(call views_check,ring_stop,$(HANDOFF_RENAMED_DIR),$(HANDOFF_RENAMED_DIR)/check.log)
	@grep -h '^FIGURE \|^PASS \|^FAIL ' $(HANDOFF_RENAMED_DIR)/check.log || true
	@if grep -q '^FAIL check-handoff-views ring_stop: LEF has no pin stop_fault$$' $(HANDOFF_RENAMED_DIR)/check.log \
	   && grep -q '^FAIL check-handoff-views ring_stop: Liberty SS has no pin stop_fault$$' $(HANDOFF_RENAMED_DIR)/check.log; then \
	  echo "check-handoff-views-fails: failed as expected on the renamed pin"; \
	else \
	  echo "check-handoff-views-fails: the check did not name the renamed pin"; exit 1; \
	fi
