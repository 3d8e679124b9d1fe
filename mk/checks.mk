# ---------------------------------------------------------------
# checks.mk  Project checks beside sign-off
# ---------------------------------------------------------------

include tools/sim.mk

CHECKS_DIR      := build/checks
CHECK_THREADS   := 4
CHECK_TIMEOUT   := 1800
CHECK_LEVELS    := ring_stop chobe_ring
TILE_INSTANCES  := 0 1 2 3 4 5 6 7

# Limits of the specification. The ring-domain skew is held to 70 ps,
# under the specification's 100 ps, so that the shipped layouts keep the
# skew of release 1.1 in every mode, and the full-load power of all
# levels stays under release 1.1's 73.9 mW.
SLVT_MAX_PCT    := 25
SKEW_MAX_PS     := 70
IDLE_MAX_PCT    := 15
QUARTER_MAX_PCT := 40
POWER_MAX_MW    := 73.9

# Check runs take at most four threads.
$(CHECKS_DIR)/%: THREADS := $(CHECK_THREADS)
check-skew check-flat-timing check-power checks-fail: THREADS := $(CHECK_THREADS)

# A check prints FIGURE and PASS or FAIL lines into its log. It fails
# on a FAIL line, on a missing PASS line, on a non-zero exit and on a
# time-out alike.
define judge_log
	@grep -h '^FIGURE \|^PASS \|^FAIL ' $(1) || true
	@! grep -q '^FAIL ' $(1)
	@for log in $(1); do grep -q '^PASS ' $$log || { echo "FAIL $(2): no verdict in $$log"; exit 1; }; done
endef

with_timeout = timeout --kill-after=30 $(CHECK_TIMEOUT)

# ---------------------------------------------------------------
# Netlists and parasitics of each level
# ---------------------------------------------------------------
# The shipped layout is used where its netlist exists, then the routed
# netlist and SPEF that the flow has written, else the placed DEF gives a
# netlist and estimated parasitics. A shipped netlist always takes the
# SPEF beside it, so that no check pairs it with another layout's. Layout
# files are never prerequisites, so that a check cannot start the flow.
SHIPPED_DIR    ?= build

tile_lef       = $(firstword $(wildcard build/ring_stop/views/ring_stop.lef) build/ring_stop/ring_stop.lef)
level_macros   = $(if $(filter chobe_ring,$(1)),$(tile_lef))
level_shipped  = $(wildcard $(SHIPPED_DIR)/$(1)/final.v)
level_netlist  = $(if $(call level_shipped,$(1)),$(SHIPPED_DIR)/$(1)/final.v,$(if $(wildcard build/$(1)/final.v),build/$(1)/final.v,$(CHECKS_DIR)/$(1)/placed.v))
level_spef     = $(if $(call level_shipped,$(1)),$(SHIPPED_DIR)/$(1)/final.spef,$(if $(wildcard build/$(1)/final.spef),build/$(1)/final.spef,$(CHECKS_DIR)/$(1)/estimated.spef))
level_routed   = $(if $(filter %/final.v,$(call level_netlist,$(1))),$(if $(filter %/final.spef,$(call level_spef,$(1))),1,0),0)
flat_routed    = $(if $(filter 0,$(call level_routed,chobe_ring) $(call level_routed,ring_stop)),0,1)
flat_netlists  = $(call level_netlist,chobe_ring) $(call level_netlist,ring_stop)
flat_spefs     = $(call level_spef,chobe_ring) $(call level_spef,ring_stop)

# $(1) files, $(2) check
define require
	@for file in $(1); do test -s $$file || { echo "FAIL $(2): $$file is missing"; exit 1; }; done
endef

# $(1) script, $(2) output, $(3) level, $(4) environment
define from_placement
	$(call require,build/$(3)/4_place.def $(call level_macros,$(3)),$(2))
	@mkdir -p $(dir $(2))
	@if [ ! $(2) -nt build/$(3)/4_place.def ] || [ ! $(2) -nt $(1) ]; then \
	  env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/$(3)/4_place.def MACRO_LEFS="$(call level_macros,$(3))" $(4) \
	    $(with_timeout) $(call lay_out,$(1)) > $(2).log 2>&1 || { tail -20 $(2).log; rm -f $(2); exit 1; }; \
	fi
endef

$(CHECKS_DIR)/%/placed.v: FORCE
	$(call from_placement,checks/netlist.tcl,$@,$*,NETLIST_FILE=$@)

$(CHECKS_DIR)/%/estimated.spef: FORCE
	$(call from_placement,checks/estimate.tcl,$@,$*,SPEF_FILE=$@)

# ---------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------
# The kit gives Verilog for RVT alone, so each file is copied with the
# cell names of every flavour.
KIT_VERILOG   := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS    := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
                 SEQ_RVT_TT_220101 empty
CELL_FLAVOURS := R L SL
CELL_MODELS   := $(foreach file,$(KIT_MODELS),$(foreach flavour,$(CELL_FLAVOURS),$(CHECKS_DIR)/cells/$(file)_$(flavour).v))

$(CHECKS_DIR)/cells/%.v:
	@mkdir -p $(@D)
	@file=$*; flavour=$${file##*_}; base=$${file%_*}; \
	  if [ $$base = empty ]; then source=$(KIT_VERILOG)/empty.v; else source=$(KIT_VERILOG)/asap7sc7p5t_$$base.v; fi; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$source > $@

# $(1) file list, $(2) sources, $(3) netlists
define netlist_files
	@mkdir -p $(dir $(1))
	@{ for file in $(2) $(3); do echo $$file; done; for file in $(CELL_MODELS); do echo "-v $$file"; done; } > $(1)
endef

# ---------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------
# The tile's ring domain shifts on ring_clk, which the top's clock mux
# gives scan_clk in test mode. The top runs flat, and tile k shifts
# scan_in[16k+15:16k].
SHIFT_CLOCKS_ring_stop   := scan_clk,ring_clk
SHIFT_CLOCKS_chobe_ring  := scan_clk
SCAN_NETLISTS_ring_stop   = $(call level_netlist,ring_stop)
SCAN_NETLISTS_chobe_ring  = $(flat_netlists)
SCAN_CHAINS_ring_stop    := build/ring_stop/scan_chains.tsv
TILE_CHAIN_BASES         := 0 16 32 48 64 80 96 112
SCAN_CHAINS_chobe_ring   := build/chobe_ring/scan_chains.tsv \
                            $(join $(addprefix build/ring_stop/scan_chains.tsv@u_stop,$(TILE_INSTANCES)),$(addprefix :,$(TILE_CHAIN_BASES)))

# $(1) folder, $(2) top, $(3) netlists, $(4) chain lists, $(5) shift clocks, $(6) name
define scan_shift
	@mkdir -p $(1)
	@python3 checks/scan_bench.py --top $(2) --level $(6) --shift-clocks $(5) --out $(1)/scan_tb.sv \
	    $(addprefix --netlist ,$(3)) $(addprefix --chains ,$(4)) > $(1)/scan.log 2>&1 || { cat $(1)/scan.log; exit 1; }
	$(call netlist_files,$(1)/scan.f,$(1)/scan_tb.sv,$(3))
	@$(with_timeout) $(call simulate_netlist,$(1)/scan.f,scan_shift_tb,1) >> $(1)/scan.log 2>&1 || true
	$(call judge_log,$(1)/scan.log,check-scan-$(6))
endef

chain_files = $(sort $(foreach chains,$(1),$(firstword $(subst @, ,$(chains)))))
own_files   = $(filter $(CHECKS_DIR)/%,$(1))

.PHONY: $(addprefix check-scan-,$(CHECK_LEVELS))
$(addprefix check-scan-,$(CHECK_LEVELS)): THREADS := 2
$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%: $$(call own_files,$$(SCAN_NETLISTS_$$*)) $(CELL_MODELS)
	$(call require,$(SCAN_NETLISTS_$*) $(call chain_files,$(SCAN_CHAINS_$*)),check-scan-$*)
	$(call scan_shift,$(CHECKS_DIR)/$*,$*,$(SCAN_NETLISTS_$*),$(SCAN_CHAINS_$*),$(SHIFT_CLOCKS_$*),$*)

# ---------------------------------------------------------------
# Four-state reset simulation of the RTL top
# ---------------------------------------------------------------
# The kit's own flop and clock gate models keep their unknown states.
XPROP_DIR := $(CHECKS_DIR)/xprop

# $(1) file list of the RTL, $(2) folder
define xprop_run
	@mkdir -p $(2)
	@{ echo "-v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v"; cat $(1); echo checks/xprop_tb.sv; } > $(2)/files.f
	@$(with_timeout) $(call simulate,$(2)/files.f,xprop_tb,1) > $(2)/xprop.log 2>&1 || true
	@grep -h '^unknown: ' $(2)/xprop.log | head -40 || true
endef

.PHONY: check-xprop
check-xprop: THREADS := 2
check-xprop:
	$(call xprop_run,$(RTL_LIST),$(XPROP_DIR))
	$(call judge_log,$(XPROP_DIR)/xprop.log,check-xprop)

# ---------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------
SLVT_NETLISTS_ring_stop  = $(call level_netlist,ring_stop)
SLVT_NETLISTS_chobe_ring = $(flat_netlists)

.PHONY: $(addprefix check-slvt-,$(CHECK_LEVELS))
$(addprefix check-slvt-,$(CHECK_LEVELS)): check-slvt-%: $$(call own_files,$$(SLVT_NETLISTS_$$*))
	$(call require,$(SLVT_NETLISTS_$*),check-slvt-$*)
	@mkdir -p $(CHECKS_DIR)/$*
	@python3 checks/slvt_share.py --top $* --max-pct $(SLVT_MAX_PCT) $(SLVT_NETLISTS_$*) > $(CHECKS_DIR)/$*/slvt.log 2>&1 || true
	$(call judge_log,$(CHECKS_DIR)/$*/slvt.log,check-slvt-$*)

# ---------------------------------------------------------------
# Flat timing and ring-domain skew
# ---------------------------------------------------------------
# Both levels' netlists are linked under the top, with each tile's
# parasitics read under its instance. Each mode and corner takes a
# session of its own, and up to FLAT_JOBS sessions run side by side.
FLAT_DIR      := $(CHECKS_DIR)/flat
FLAT_MODES    := func shift capture
FLAT_CORNERS  := SS FF
FLAT_JOBS     := 4
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))

# The kit holds two versions of one FF library. Only the first is read,
# as in the flow, because a later file's delays would replace its own.
CORNER_LIBS   = $(foreach family,AO INVBUF OA SEQ SIMPLE, \
                  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(1)_nldm_2*.lib*))))
FLAT_LIBS_SS  = $(foreach vt,RVT LVT SLVT,$(call CORNER_LIBS,$(vt)_SS))
FLAT_LIBS_FF  = $(foreach vt,RVT LVT SLVT,$(call CORNER_LIBS,$(vt)_FF))
FLAT_SPEFS    = $(call level_spef,chobe_ring) \
                $(foreach k,$(TILE_INSTANCES),u_stop$(k)=$(call level_spef,ring_stop))

# A session's log is named REPORT_MODE_CORNER.log (skew_capture_FF.log).
session_report = $(word 1,$(subst _, ,$(1)))
session_mode   = $(word 2,$(subst _, ,$(1)))
session_corner = $(word 3,$(subst _, ,$(1)))
session_check  = $(if $(filter skew,$(call session_report,$(1))),check-skew,$(if $(filter links,$(call session_report,$(1))),check-link-minimum,check-flat-timing))

# Worst slack that each session must keep, in ps: functional setup at SS
# and hold at FF in every mode keep a margin, every other check 0.
FLAT_SETUP_MIN_func_SS   := 15
FLAT_HOLD_MIN_func_FF    := 15
FLAT_HOLD_MIN_shift_FF   := 10
FLAT_HOLD_MIN_capture_FF := 10
flat_floor = $(or $(FLAT_$(call upper,$(1))_MIN_$(call session_mode,$(2))_$(call session_corner,$(2))),0)
upper      = $(if $(filter setup,$(1)),SETUP,HOLD)

# $(1) session, $(2) log, $(3) netlists, $(4) SPEF list, $(5) top, $(6) SDC
define flat_session
	@mkdir -p $(dir $(2))
	@env REPORT=$(call session_report,$(1)) MODE=$(call session_mode,$(1)) CORNER=$(call session_corner,$(1)) \
	    TOP=$(5) SDC_FILE=$(6) CLOCK_TREE_BUILT=$(flat_routed) SKEW_MAX_PS=$(SKEW_MAX_PS) \
	    BUDGET_SDC=$(LINK_BUDGET_DIR)/ring_stop_$(call session_mode,$(1)).sdc \
	    SETUP_MIN_PS=$(call flat_floor,setup,$(1)) HOLD_MIN_PS=$(call flat_floor,hold,$(1)) \
	    LIBS="$(FLAT_LIBS_$(call session_corner,$(1)))" NETLISTS="$(3)" SPEFS="$(4)" \
	    $(with_timeout) $(call lay_out,checks/flat_timing.tcl) > $(2) 2>&1 \
	  || echo "FAIL $(call session_check,$(1)) $(call session_mode,$(1)) $(call session_corner,$(1)): the timer ended with an error" >> $(2)
endef

# The ring domain of shift and capture must hold exactly the registers
# that func counts on ring_clk, or the mux output misses some of them.
# $(1) folder, $(2) sessions MODE_CORNER of shift or capture
define same_ring_registers
	@for session in $(2); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  func=$$(sed -n "s/^FIGURE ring_func_registers_$$corner //p" $(1)/skew_func_$$corner.log 2>/dev/null || true); \
	  own=$$(sed -n "s/^FIGURE ring_$${mode}_registers_$$corner //p" $(1)/skew_$$session.log 2>/dev/null || true); \
	  if [ -z "$$func" ] || [ -z "$$own" ]; then \
	    echo "FAIL check-skew $$mode $$corner: no ring-domain register count to compare with func"; \
	  elif [ "$$own" = "$$func" ]; then \
	    echo "PASS check-skew $$mode $$corner: $$own ring-domain registers, as in func"; \
	  else \
	    echo "FAIL check-skew $$mode $$corner: $$own ring-domain registers on scan_clk, $$func on ring_clk in func"; \
	  fi; \
	done > $(1)/skew_registers.log
endef

FLAT_SKEW_LOGS   := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/skew_$(session).log)
FLAT_TIMING_LOGS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/timing_$(session).log)

$(FLAT_DIR)/%.log: FORCE
	$(call flat_session,$*,$@,$(flat_netlists),$(FLAT_SPEFS),chobe_ring,constraints/chobe_ring_$(call session_mode,$*).sdc)

.PHONY: check-skew check-flat-timing
check-skew: $(call own_files,$(flat_netlists) $(flat_spefs))
	$(call require,$(flat_netlists) $(flat_spefs),check-skew)
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_SKEW_LOGS)
	$(call same_ring_registers,$(FLAT_DIR),$(filter-out func_%,$(FLAT_SESSIONS)))
	$(call judge_log,$(FLAT_SKEW_LOGS) $(FLAT_DIR)/skew_registers.log,check-skew)

check-flat-timing: $(call own_files,$(flat_netlists) $(flat_spefs))
	$(call require,$(flat_netlists) $(flat_spefs),check-flat-timing)
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_TIMING_LOGS)
	$(call judge_log,$(FLAT_TIMING_LOGS),check-flat-timing)

# ---------------------------------------------------------------
# Tile link port minimums
# ---------------------------------------------------------------
# The tile's minimum delays on its link and ring control ports face the
# top's own registers. Measured flat at FF on the shipped layouts, none
# may be tighter than the tile's budget. Shift and capture take the same
# budgets, against the ring domain's mean, and their paths share the tree
# below the ring clock mux, so func alone is measured. A flat shift
# session has one clock over both domains and no ring-domain mean.
LINK_BUDGET_DIR ?= constraints
LINK_LOGS := $(FLAT_DIR)/links_func_FF.log

.PHONY: check-link-minimum case-link-minimum
check-link-minimum: $(call own_files,$(flat_netlists) $(flat_spefs))
	$(call require,$(flat_netlists) $(flat_spefs),check-link-minimum)
	@$(MAKE) --no-print-directory $(LINK_LOGS)
	$(call judge_log,$(LINK_LOGS),check-link-minimum)

# Budgets tighter than the shipped top gives
case-link-minimum:
	@$(MAKE) --no-print-directory check-link-minimum LINK_BUDGET_DIR=$(CASES_DIR)/link_minimum_tight \
	  FLAT_DIR=$(FAIL_DIR)/links

# ---------------------------------------------------------------
# Hold cells of each shipped layout
# ---------------------------------------------------------------
# Every cell added for hold, delay cells and hold-named buffers alike, as
# flow/cell_count.tcl counts them, is held to half of release 1.1's.
HOLD_CELLS_MAX_ring_stop  ?= 2455
HOLD_CELLS_MAX_chobe_ring ?= 779
HOLD_DIR := $(CHECKS_DIR)/hold_cells

.PHONY: check-hold-cells case-hold-cells
check-hold-cells:
	$(call require,$(foreach level,ring_stop chobe_ring,$(SHIPPED_DIR)/$(level)/8_final.odb),check-hold-cells)
	@mkdir -p $(HOLD_DIR)
	@for level in ring_stop chobe_ring; do \
	  env DATABASE=$(SHIPPED_DIR)/$$level/8_final.odb REPORT=$(HOLD_DIR)/$$level.cells \
	    $(call lay_out,flow/cell_count.tcl) > $(HOLD_DIR)/$$level.cells.log 2>&1 || rm -f $(HOLD_DIR)/$$level.cells; \
	  count=$$(awk '$$1 == "hold" {print $$2}' $(HOLD_DIR)/$$level.cells 2>/dev/null); \
	  limit=$$(case $$level in ring_stop) echo $(HOLD_CELLS_MAX_ring_stop);; *) echo $(HOLD_CELLS_MAX_chobe_ring);; esac); \
	  if [ -z "$$count" ]; then echo "FAIL check-hold-cells $$level: no hold count for $(SHIPPED_DIR)/$$level/8_final.odb"; \
	  else echo "FIGURE hold_cells_$$level $$count"; \
	    if [ $$count -le $$limit ]; then echo "PASS check-hold-cells $$level: $$count hold cells, at most $$limit"; \
	    else echo "FAIL check-hold-cells $$level: $$count hold cells, over $$limit"; fi; fi; \
	done > $(HOLD_DIR)/check.log
	$(call judge_log,$(HOLD_DIR)/check.log,check-hold-cells)

# A ceiling that the shipped tile does not meet
case-hold-cells:
	@$(MAKE) --no-print-directory check-hold-cells HOLD_CELLS_MAX_ring_stop=100 HOLD_DIR=$(FAIL_DIR)/hold_cells

# ---------------------------------------------------------------
# Scan flop function in shift
# ---------------------------------------------------------------
# The shift constraints drop hold on the D pin of every SDFH* flop. The
# kit's Liberty must show that such a flop loads SI alone while SE is
# high, and still loads D while SE is low.
SCAN_FLOP_DIR   := $(CHECKS_DIR)/scan_flop
SCAN_FLOP_CELLS := SDFH*
SCAN_FLOP_LIBS  := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF, \
                     $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: check-scan-flop case-scan-flop
check-scan-flop:
	$(call require,$(SCAN_FLOP_LIBS),check-scan-flop)
	@mkdir -p $(SCAN_FLOP_DIR)
	@python3 checks/scan_flop_function.py --cells '$(SCAN_FLOP_CELLS)' --libs $(SCAN_FLOP_LIBS) \
	    > $(SCAN_FLOP_DIR)/check.log 2>&1 || true
	$(call judge_log,$(SCAN_FLOP_DIR)/check.log,check-scan-flop)

# A scan flop whose D still reaches its state while SE is high
case-scan-flop:
	@mkdir -p $(FAIL_DIR)
	@python3 checks/scan_flop_function.py --cells '$(SCAN_FLOP_CELLS)' --libs $(CASES_DIR)/scan_flop_bad.lib \
	    > $(FAIL_DIR)/scan_flop.log 2>&1 || true
	$(call judge_log,$(FAIL_DIR)/scan_flop.log,check-scan-flop)

# ---------------------------------------------------------------
# Names in every mode's constraints
# ---------------------------------------------------------------
# Each mode is read in a session of its own on the placed tile, since
# placement reads the functional SDC alone. Capture takes its slow
# source latency, to match the slow libraries.
SDC_NAMES_DIR := $(CHECKS_DIR)/ring_stop
SDC_NAMES_DB  := build/ring_stop/4_place.odb

# $(1) mode, $(2) SDC, $(3) log
define sdc_session
	@mkdir -p $(dir $(3))
	@env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=ring_stop MODE=$(1) SDC_FILE=$(2) DB_FILE=$(SDC_NAMES_DB) SIGNOFF_CORNER=SS \
	    $(with_timeout) $(call lay_out,checks/sdc_names.tcl) > $(3) 2>&1 \
	  || grep -q '^FAIL ' $(3) || echo "FAIL check-sdc-names ring_stop $(1): the timer ended with an error" >> $(3)
endef

.PHONY: check-sdc-names
check-sdc-names: THREADS := 2
check-sdc-names:
	$(call require,$(SDC_NAMES_DB),check-sdc-names)
	$(call sdc_session,func,constraints/ring_stop_func.sdc,$(SDC_NAMES_DIR)/sdc_names_func.log)
	$(call sdc_session,shift,constraints/ring_stop_shift.sdc,$(SDC_NAMES_DIR)/sdc_names_shift.log)
	$(call sdc_session,capture,constraints/ring_stop_capture.sdc,$(SDC_NAMES_DIR)/sdc_names_capture.log)
	$(call judge_log,$(foreach mode,func shift capture,$(SDC_NAMES_DIR)/sdc_names_$(mode).log),check-sdc-names)

# ---------------------------------------------------------------
# Tile clock pin offset in test mode
# ---------------------------------------------------------------
# The tile's shift and capture constraints carry the offset between its
# ring_clk and scan_clk pins as a budget. The shipped top's offset,
# measured on its final netlist and the hand-off parasitics with the
# timer's early and late arrivals, must lie inside it at SS, TT and FF, in
# the tile's frame: the tile's own timing drives its clock pins through a
# driving cell, whose delay at each pin two sessions of the tile measure,
# with the capture constraints and with a copy of them without it.
OFFSET_DIR    := $(CHECKS_DIR)/pin_offset
OFFSET_BUDGET ?= constraints/ring_stop_test_clocks.sdc
OFFSET_TOP     = $(SHIPPED_DIR)/chobe_ring
OFFSET_TILE    = $(SHIPPED_DIR)/ring_stop
DRIVE_DIR     := $(OFFSET_DIR)/drive

$(DRIVE_DIR)/ring_stop_capture.sdc: constraints/ring_stop_capture.sdc constraints/ring_stop_test_clocks.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@
	@cp constraints/ring_stop_test_clocks.sdc $(@D)/

# $(1) corner, $(2) constraints, $(3) log
define port_drive_session
	@mkdir -p $(dir $(3))
	@env PLATFORM_DIR=$(PLATFORM_DIR) TILE_DIR=$(OFFSET_TILE) CORNER=$(1) SDC_FILE=$(2) \
	    $(with_timeout) $(OPEN_TIMER) flow/handoff/port_drive.tcl > $(3) 2>&1 \
	  || echo "FAIL check-pin-offset $(1): the timer ended with an error on the tile" >> $(3)
endef

# $(1) corner, $(2) budget file, $(3) log
define pin_offset_session
	$(call port_drive_session,$(1),constraints/ring_stop_capture.sdc,$(DRIVE_DIR)/driven_$(1).log)
	$(call port_drive_session,$(1),$(DRIVE_DIR)/ring_stop_capture.sdc,$(DRIVE_DIR)/ideal_$(1).log)
	@mkdir -p $(dir $(3))
	@env PLATFORM_DIR=$(PLATFORM_DIR) TILE_DIR=$(OFFSET_TILE) CORNER=$(1) BUDGET_SDC=$(2) \
	    NETLIST=$(OFFSET_TOP)/final.v SPEF_FILE=$(OFFSET_TOP)/handoff/chobe_ring.spef \
	    SDC_FILE=constraints/chobe_ring_capture.sdc \
	    PORT_DRIVE=$(DRIVE_DIR)/driven_$(1).log PORT_IDEAL=$(DRIVE_DIR)/ideal_$(1).log \
	    $(with_timeout) $(OPEN_TIMER) flow/handoff/pin_offset.tcl > $(3) 2>&1 \
	  || echo "FAIL check-pin-offset $(1): the timer ended with an error" >> $(3)
endef

.PHONY: check-pin-offset case-pin-offset
check-pin-offset: $(OFFSET_TOP)/handoff/spef $(DRIVE_DIR)/ring_stop_capture.sdc
	$(call require,$(OFFSET_TOP)/final.v $(OFFSET_TILE)/final.v $(OFFSET_TILE)/final.spef $(OFFSET_BUDGET),check-pin-offset)
	$(call pin_offset_session,SS,$(OFFSET_BUDGET),$(OFFSET_DIR)/SS.log)
	$(call pin_offset_session,TT,$(OFFSET_BUDGET),$(OFFSET_DIR)/TT.log)
	$(call pin_offset_session,FF,$(OFFSET_BUDGET),$(OFFSET_DIR)/FF.log)
	$(call judge_log,$(foreach corner,SS TT FF,$(OFFSET_DIR)/$(corner).log),check-pin-offset)

# ---------------------------------------------------------------
# Power at idle, quarter and full load
# ---------------------------------------------------------------
# The bench runs on both levels' netlists with the kit's cells. Each load
# runs twice, first whole for its verdict and its window, then dumped
# over that window alone, which keeps the dump small.
POWER_DIR       := $(CHECKS_DIR)/power
POWER_PERIOD_NS := 0.943
POWER_LIBS       = $(foreach vt,RVT LVT SLVT,$(call CORNER_LIBS,$(vt)_TT))
# The bench takes its size from the RTL's package, which the netlists
# do not carry.
BENCH_SOURCES    = rtl/lib/ring_config.sv $(if $(wildcard tb/files.f),$(shell cat tb/files.f))

.PHONY: check-power
check-power: THREADS := 2
check-power: $(call own_files,$(flat_netlists) $(flat_spefs)) $(CELL_MODELS)
	$(call require,tb/files.f $(BENCH_SOURCES) $(flat_netlists) $(flat_spefs),check-power)
	$(call netlist_files,$(POWER_DIR)/bench.f,$(BENCH_SOURCES) checks/power_top.sv,$(flat_netlists))
	@env SIMULATE="$(call simulate_netlist,$(POWER_DIR)/bench.f,power_top,1)" FOLDER=$(POWER_DIR) \
	    PERIOD_NS=$(POWER_PERIOD_NS) RUN_TIMEOUT=$(CHECK_TIMEOUT) \
	    TIMER="$(call lay_out,checks/power.tcl)" TOP=chobe_ring SCOPE=power_top/bench/dut \
	    LIBS="$(POWER_LIBS)" NETLISTS="$(flat_netlists)" SPEFS="$(FLAT_SPEFS)" \
	    SDC_FILE=constraints/chobe_ring_func.sdc CLOCK_TREE_BUILT=$(flat_routed) \
	    bash checks/power_runs.sh > $(POWER_DIR)/power.log 2>&1 || true
	@python3 checks/power_ratio.py --idle-max-pct $(IDLE_MAX_PCT) --quarter-max-pct $(QUARTER_MAX_PCT) --full-max-mw $(POWER_MAX_MW) \
	    $(foreach load,idle quarter workload,--report $(load)=$(POWER_DIR)/$(load).instances.txt) \
	    >> $(POWER_DIR)/power.log 2>&1 || true
	@grep -h '^bench run ' $(POWER_DIR)/power.log || true
	$(call judge_log,$(POWER_DIR)/power.log,check-power)

# ---------------------------------------------------------------
# Each check on a bad input
# ---------------------------------------------------------------
# Every case must fail, and fail for its own reason.
CASES_DIR := tests/cases/checks
FAIL_DIR  := $(CHECKS_DIR)/fail

.PHONY: case-scan case-xprop case-slvt case-skew case-flat-timing case-power case-pin-offset case-sdc-names
case-%: THREADS := $(CHECK_THREADS)

# A chain whose last flop skips the one before it
case-scan: $(CELL_MODELS)
	$(call scan_shift,$(FAIL_DIR)/scan,scan_case,$(CASES_DIR)/scan_broken/netlist.v,$(CASES_DIR)/scan_broken/scan_chains.tsv,scan_clk,scan_case)

# Fault flags whose stop_fault register has no reset
case-xprop: THREADS := 2
case-xprop:
	@mkdir -p $(FAIL_DIR)/xprop
	@sed 's|^rtl/stop/fault_flags.sv$$|$(CASES_DIR)/xprop_unreset/fault_flags.sv|' $(RTL_LIST) > $(FAIL_DIR)/xprop/rtl.f
	@grep -q xprop_unreset $(FAIL_DIR)/xprop/rtl.f
	$(call xprop_run,$(FAIL_DIR)/xprop/rtl.f,$(FAIL_DIR)/xprop)
	$(call judge_log,$(FAIL_DIR)/xprop/xprop.log,check-xprop)

# Two SLVT cells in five
case-slvt:
	@mkdir -p $(FAIL_DIR)
	@python3 checks/slvt_share.py --top slvt_case --max-pct $(SLVT_MAX_PCT) $(CASES_DIR)/slvt_over.v > $(FAIL_DIR)/slvt.log 2>&1 || true
	$(call judge_log,$(FAIL_DIR)/slvt.log,check-slvt-slvt_case)

# Clocks ten and thirty buffers late behind a ring clock mux, one register
# that bypasses the mux, and sixty inverters between registers
TIMING_CASE       = $(CASES_DIR)/timing_case
CASE_FLAT_DIR    := $(FAIL_DIR)/flat
CASE_SKEW_LOGS   := $(CASE_FLAT_DIR)/skew_func_SS.log $(CASE_FLAT_DIR)/skew_capture_SS.log
CASE_TIMING_LOGS := $(CASE_FLAT_DIR)/timing_func_SS.log $(CASE_FLAT_DIR)/timing_func_FF.log

$(CASE_FLAT_DIR)/%.log: FORCE
	$(call flat_session,$*,$@,$(TIMING_CASE)/netlist.v,,timing_case,$(TIMING_CASE)/timing_case_$(call session_mode,$*).sdc)

case-skew:
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(CASE_SKEW_LOGS)
	$(call same_ring_registers,$(CASE_FLAT_DIR),capture_SS)
	$(call judge_log,$(CASE_SKEW_LOGS) $(CASE_FLAT_DIR)/skew_registers.log,check-skew)

case-flat-timing:
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(CASE_TIMING_LOGS)
	$(call judge_log,$(CASE_TIMING_LOGS),check-flat-timing)

# The ring reset port named ring_reset_n, which the tile does not have
case-sdc-names: THREADS := 2
case-sdc-names:
	$(call require,$(SDC_NAMES_DB),case-sdc-names)
	$(call sdc_session,unmatched,$(CASES_DIR)/sdc_unmatched/ring_stop_unmatched.sdc,$(FAIL_DIR)/sdc_names.log)
	$(call judge_log,$(FAIL_DIR)/sdc_names.log,check-sdc-names)

# A budget narrower than the shipped top's offset at SS on both sides
case-pin-offset: $(OFFSET_TOP)/handoff/spef $(DRIVE_DIR)/ring_stop_capture.sdc
	$(call pin_offset_session,SS,$(CASES_DIR)/pin_offset_narrow/budget.sdc,$(FAIL_DIR)/pin_offset_SS.log)
	$(call judge_log,$(FAIL_DIR)/pin_offset_SS.log,check-pin-offset)

# Reports in which idle power is 30% of full load
# Feed points that the sign-off file does not hold
case-bumps:
	@python3 flow/bump_sources.py --bumps $(CASES_DIR)/bumps_moved.tsv --check

case-power:
	@mkdir -p $(FAIL_DIR)
	@python3 checks/power_ratio.py --idle-max-pct $(IDLE_MAX_PCT) --quarter-max-pct $(QUARTER_MAX_PCT) --full-max-mw $(POWER_MAX_MW) \
	    $(foreach load,idle quarter workload,--report $(load)=$(CASES_DIR)/power_idle_high/$(load).txt) \
	    > $(FAIL_DIR)/power.log 2>&1 || true
	$(call judge_log,$(FAIL_DIR)/power.log,check-power)

# Case and the FAIL line that it must print
FAIL_CASES := case-scan:'^FAIL check-scan-scan_case: [0-9]* of' \
              case-xprop:'^unknown: stop_fault' \
              case-slvt:'^FAIL check-slvt-slvt_case' \
              case-skew:'^FAIL check-skew func SS: [0-9.]* ps, over' \
              case-skew:'^FAIL check-skew capture SS: [0-9.]* ps, over' \
              case-skew:'^FAIL check-skew capture SS: [0-9]* ring-domain registers on scan_clk' \
              case-flat-timing:'^FAIL check-flat-timing func setup SS' \
              case-flat-timing:'^FAIL check-flat-timing func hold FF' \
              case-power:'^FAIL check-power: ring_stop idle' \
              case-bumps:'differs from' \
              case-pin-offset:'^FAIL check-pin-offset SS: .* outside the budget' \
              case-sdc-names:'^FAIL check-sdc-names ring_stop unmatched: .* ports ring_reset_n,' \
              case-link-minimum:'^FAIL check-link-minimum func FF link_input: .* tighter than the budget' \
              case-hold-cells:'^FAIL check-hold-cells ring_stop: [0-9]* hold cells, over 100' \
              case-scan-flop:'^FAIL scan-flop-function scan_flop_bad.lib SDFHx1_BAD: next state depends on D with SE=1'

.PHONY: checks-fail
checks-fail:
	@mkdir -p $(FAIL_DIR)
	@failed=0; previous=; \
	for entry in $(FAIL_CASES); do \
	  target=$${entry%%:*}; expected=$${entry#*:}; log=$(FAIL_DIR)/$$target.make.log; \
	  if [ ! -s $$log ] || [ $$target != "$$previous" ]; then \
	    if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
	      echo "FAIL $$target: the check passed its bad input"; failed=1; previous=$$target; continue; \
	    fi; \
	  fi; \
	  previous=$$target; \
	  if grep -q "$$expected" $$log; then \
	    echo "PASS $$target: failed as expected ($$(grep -m1 "$$expected" $$log))"; \
	  else \
	    echo "FAIL $$target: failed without $$expected"; tail -5 $$log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------
# All checks
# ---------------------------------------------------------------
.PHONY: checks
checks: $(addprefix check-scan-,$(CHECK_LEVELS)) check-xprop $(addprefix check-slvt-,$(CHECK_LEVELS)) \
        check-skew check-flat-timing check-pin-offset check-link-minimum check-scan-flop check-hold-cells check-power
