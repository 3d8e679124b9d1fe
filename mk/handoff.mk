# ---------------------------------------------------------------
# handoff.mk  Hand-off views of both levels and their checks
# ---------------------------------------------------------------

HANDOFF        := build/handoff
HANDOFF_LEVELS := ring_stop chobe_ring
HANDOFF_MODES  := func shift
HANDOFF_LIBS   := build/handoff_libs
OPEN_TIMER     ?= openroad -no_splash -no_init -threads 1 -exit

# Power reports and IR maps are written under REPORTS_DIR by their own
# target. With REPORTS_REQUIRED at no, a hand-off without them is allowed.
REPORTS_DIR      ?= build/reports
REPORTS_REQUIRED ?= yes

# Sign-off run whose figures the hand-off constraints must reproduce
SIGNOFF_RUNS ?= build/signoff

handoff_env = PLATFORM_DIR=$(PLATFORM_DIR) TILE_DIR=$(TILE_DIR) GATE_LIB_DIR=$(HANDOFF_LIBS)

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
build/%/handoff/spef: build/%/final.def flow/handoff/extract.tcl $$(if $$(filter chobe_ring,$$*),$(TILE_LEF))
	@mkdir -p $(@D)
	@echo "extract: $*"
	@env $(handoff_env) LEVEL=$* BUILD_DIR=build/$* SPEF_FILE=build/$*/handoff/$*.spef \
	  $(OPEN_TIMER) flow/handoff/extract.tcl > build/$*/handoff/extract.log 2>&1 || { tail -20 build/$*/handoff/extract.log; exit 1; }
	@grep -q '^\*D_NET' build/$*/handoff/$*.spef
	@touch $@

# ---------------------------------------------------------------
# Stand-alone constraints
# ---------------------------------------------------------------

# Each corner gets a file of its own, written in a session with that
# corner alone, because each budget's reference register is the one
# nearest the mean arrival at the corners loaded, and with both loaded the
# top's shift budgets took a register 1.7 ps from the one of SS alone.
HANDOFF_CORNERS := SS TT FF

define handoff_sdc_rule
build/$(1)/handoff/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc build/$(1)/handoff/spef build/$(1)/final.def flow/handoff/sdc.tcl $(GATE_LIBS) $(if $(filter chobe_ring,$(1)),$(TILE_LIBS))
	@echo "constraints: $(1) $(2) $(3)"
	@env $(handoff_env) LEVEL=$(1) CORNER=$(3) BUILD_DIR=build/$(1) SPEF_FILE=build/$(1)/handoff/$(1).spef \
	  SDC_FILE=$$< OUTPUT_SDC=$$@ $(OPEN_TIMER) flow/handoff/sdc.tcl > build/$(1)/handoff/sdc_$(2)_$(3).log 2>&1 \
	  || { tail -20 build/$(1)/handoff/sdc_$(2)_$(3).log; rm -f $$@; exit 1; }
	@grep -h '^sdc: ' build/$(1)/handoff/sdc_$(2)_$(3).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),build/$(1)/handoff/$(1)_$(mode)_$(corner).sdc))

# ---------------------------------------------------------------
# Top abstract and timing views
# ---------------------------------------------------------------
TOP_DIR      := $(BUILD)/chobe_ring
TOP_VIEW_SDC := $(TOP_DIR)/views/chobe_ring_views.sdc

$(TOP_DIR)/views/chobe_ring.lef: $(TOP_DIR)/8_final.odb $(TOP_DIR)/bumps.tsv flow/handoff/top_abstract.tcl flow/handoff/supply_pins.py
	@mkdir -p $(@D)
	@echo "abstract: chobe_ring"
	@env $(handoff_env) BUILD_DIR=$(TOP_DIR) OUTPUT_LEF=$@.raw $(call lay_out,flow/handoff/top_abstract.tcl) \
	  > $(TOP_DIR)/views/chobe_ring_lef.log 2>&1 || { tail -20 $(TOP_DIR)/views/chobe_ring_lef.log; exit 1; }
	@python3 flow/handoff/supply_pins.py $@.raw $(TOP_DIR)/bumps.tsv $@

$(TOP_VIEW_SDC): constraints/chobe_ring_func.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

$(TOP_DIR)/views/chobe_ring_%.lib: $(TOP_DIR)/8_final.odb $(TOP_DIR)/handoff/spef $(TOP_VIEW_SDC) $(TILE_LIBS) flow/handoff/top_views.tcl
	@rm -f $@
	@echo "timing view: chobe_ring $*"
	@env $(handoff_env) BUILD_DIR=$(TOP_DIR) CORNER=$* SPEF_FILE=$(TOP_DIR)/handoff/chobe_ring.spef VIEW_SDC=$(TOP_VIEW_SDC) \
	  OUTPUT_LIB=$@ $(call lay_out,flow/handoff/top_views.tcl) > $(TOP_DIR)/views/chobe_ring_$*.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/views/chobe_ring_$*.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------
# Pin order and sensor sites
# ---------------------------------------------------------------
build/%/handoff/pins.tsv: build/%/final.def flow/pin_order.py
	@mkdir -p $(@D)
	@python3 flow/pin_order.py $< $@

$(HANDOFF)/sensor_site/sensor_sites.txt: $(TILE_DIR)/final.def $(TOP_DIR)/final.def $(TOP_DIR)/bumps.tsv flow/handoff/sensor_sites.py
	@mkdir -p $(@D)
	@python3 flow/handoff/sensor_sites.py $(TILE_DIR)/final.def $(TOP_DIR)/final.def $(TOP_DIR)/bumps.tsv $@

# ---------------------------------------------------------------
# Hand-off folder
# ---------------------------------------------------------------
level_views = build/$(1)/final.gds build/$(1)/final.v build/$(1)/views/$(1).lef \
              $(foreach corner,SS TT FF,build/$(1)/views/$(1)_$(corner).lib) \
              $(call handoff_sdcs,$(1)) \
              build/$(1)/handoff/spef build/$(1)/handoff/pins.tsv

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call level_views,$(level))) $(HANDOFF)/sensor_site/sensor_sites.txt \
         $(if $(filter yes,$(REPORTS_REQUIRED)),power-reports ir-maps)
	@find $(HANDOFF) -mindepth 1 -maxdepth 1 ! -name sensor_site -exec rm -rf {} +
	@mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level))
	@$(foreach level,$(HANDOFF_LEVELS), \
	  cp build/$(level)/final.gds $(HANDOFF)/$(level)/$(level).gds && \
	  cp build/$(level)/final.v $(HANDOFF)/$(level)/$(level).v && \
	  cp build/$(level)/views/$(level).lef $(foreach corner,SS TT FF,build/$(level)/views/$(level)_$(corner).lib) $(HANDOFF)/$(level)/ && \
	  cp $(call handoff_sdcs,$(level)) $(HANDOFF)/$(level)/ && \
	  $(foreach corner,SS TT FF,cp build/$(level)/handoff/$(level).spef $(HANDOFF)/$(level)/$(level)_$(corner).spef &&) \
	  cp build/$(level)/handoff/pins.tsv $(HANDOFF)/$(level)/$(level)_pins.tsv && ) true
	@cp views/sensor_site.lef views/sensor_site.v $(HANDOFF)/sensor_site/
	@if [ -d $(REPORTS_DIR) ]; then cp -a $(REPORTS_DIR) $(HANDOFF)/reports; \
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
handoff_check = env $(handoff_env) LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC_FILE=$(4) NETLIST=build/$(1)/final.v \
                SPEF_FILE=build/$(1)/handoff/$(1).spef REPORT=$(SIGNOFF_RUNS)/$(1)/report.json \
                timeout 900 $(OPEN_TIMER) checks/handoff_sdc.tcl > $(5) 2>&1 || true

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(level)-$(mode)-$(corner))))

.PHONY: check-handoff-sdc
check-handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sdcs,$(level)) build/$(level)/handoff/spef)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(foreach run,$(HANDOFF_CHECKS),$(call handoff_check,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),$(word 3,$(subst -, ,$(run))),build/$(word 1,$(subst -, ,$(run)))/handoff/$(subst -,_,$(run)).sdc,$(HANDOFF_CHECK_DIR)/$(run).log);)
	$(call judge_log,$(foreach run,$(HANDOFF_CHECKS),$(HANDOFF_CHECK_DIR)/$(run).log),check-handoff-sdc)

# The bad input lowers the bound on the tile's scan_in ports in func
# from 500 to 490 ps, which carries the worst setup path at SS, so that
# slack must come out 10 ps below sign-off.
HANDOFF_BAD := tests/cases/checks/handoff_sdc_bad

.PHONY: check-handoff-sdc-fails
check-handoff-sdc-fails: build/ring_stop/handoff/ring_stop_func_SS.sdc build/ring_stop/handoff/spef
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
