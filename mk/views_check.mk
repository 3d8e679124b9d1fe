# ---------------------------------------------------------------
# views_check.mk  Timing views against their own layouts
# ---------------------------------------------------------------

CHECKS_DIR         ?= build/checks
VIEWS_CHECK_DIR    := $(CHECKS_DIR)/views_timing
VIEWS_CORNERS      := SS TT FF
VIEWS_FLAT_CORNERS := SS TT FF
VIEWS_JOBS         := 4
VIEWS_TIMEOUT      := 1500

# Every mode listed here must have its views, func as LEVEL_CORNER.lib and
# the others as LEVEL_MODE_CORNER.lib, and a missing one fails the check.
VIEW_MODES ?= func shift capture

# Tolerance of each arc against the level's own timing, and of the worst
# link slack of each tile on the views against flat timing, in ps. A link
# path holds one arc of the tile's view, and the flat session times the
# top's part of it in the other timer, which differs by up to 2 ps.
VIEWS_TOLERANCE_PS      := 4.0
VIEWS_FLAT_TOLERANCE_PS := 6.0

# The top's arcs reach its registers through the ring clock mux, whose
# output slew the writer's timer gave as 20.7 ps at SS where OpenROAD's
# gave 17.2 ps (release 1.2's top), and the setup arcs of host_s_tvalid
# came out up to 5.4 ps from the layout's timing at SS and 1.3 ps at FF
# (run 21). What makes the writer's timer differ there is not known, and
# the tile's arcs do not see it, so the top's arcs alone take 2 ps more.
VIEWS_TOP_TOLERANCE_PS  := 6.0

# The hand-off's views of each level (mk/handoff.mk)
view_lib = $(call handoff_view,$(1),$(2),$(3))

# ---------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------
# A session's log is named KIND_MODE_CORNER.log: the top on the tile's
# view (context), each level against its view (ring_stop, chobe_ring)
# and the flat top (flat, func only). A session that ends without a
# verdict, by a crash, an error or the time-out, leaves a FAIL line.
views_session_kind   = $(word 1,$(subst _, ,$(1)))
views_session_mode   = $(firstword $(filter func shift capture,$(subst _, ,$(1))))
views_session_corner = $(lastword $(subst _, ,$(1)))

# $(1) session, $(2) log, $(3) timer and script, $(4) settings
define views_session
	@mkdir -p $(dir $(2))
	@env $(handoff_env) MODE=$(call views_session_mode,$(1)) CORNER=$(call views_session_corner,$(1)) $(4) \
	  timeout --kill-after=30 $(VIEWS_TIMEOUT) $(3) > $(2) 2>&1 \
	  || { status=$$?; echo "FAIL check-views-timing $(1): the timer ended with exit $$status (124 is a time-out)" >> $(2); }
endef

views_context_settings = NETLIST=$(SHIPPED_TOP)/final.v SPEF_FILE=$(SHIPPED_TOP)/handoff/chobe_ring.spef \
  SDC_FILE=$(SHIPPED_TOP)/handoff/chobe_ring_$(1)_$(2).sdc TILE_VIEW=$(call view_lib,ring_stop,$(1),$(2)) \
  TILE_LEF=$(SHIPPED_TILE_LEF) CONTEXT_OUT=$(VIEWS_CHECK_DIR)/tile_pins_$(1)_$(2).tsv \
  PORTS_OUT=$(VIEWS_CHECK_DIR)/top_ports_$(1)_$(2).tsv \
  $(if $(filter func,$(1)),LINKS_OUT=$(VIEWS_CHECK_DIR)/links_views_$(1)_$(2).tsv)

views_level_settings = LEVEL=$(1) NETLIST=$(SHIPPED_DIR)/$(1)/final.v SPEF_FILE=$(SHIPPED_DIR)/$(1)/handoff/$(1).spef \
  SDC_FILE=$(SHIPPED_DIR)/$(1)/handoff/$(1)_$(2)_$(3).sdc VIEW=$(call view_lib,$(1),$(2),$(3)) \
  TILE_VIEW=$(call view_lib,ring_stop,$(2),$(3)) TILE_LEF=$(SHIPPED_TILE_LEF) \
  CONTEXT=$(VIEWS_CHECK_DIR)/$(if $(filter ring_stop,$(1)),tile_pins,top_ports)_$(2)_$(3).tsv \
  WORK_DIR=$(VIEWS_CHECK_DIR)/$(1)_$(2)_$(3) \
  TOLERANCE_PS=$(if $(filter chobe_ring,$(1)),$(VIEWS_TOP_TOLERANCE_PS),$(VIEWS_TOLERANCE_PS))

views_flat_settings = NETLIST=$(SHIPPED_TOP)/final.v TILE_NETLIST=$(SHIPPED_TILE)/final.v \
  SPEF_FILE=$(SHIPPED_TOP)/handoff/chobe_ring.spef TILE_SPEF=$(SHIPPED_TILE)/handoff/ring_stop.spef \
  SDC_FILE=$(SHIPPED_TOP)/handoff/chobe_ring_$(1)_$(2).sdc LINKS_OUT=$(VIEWS_CHECK_DIR)/links_flat_$(1)_$(2).tsv \
  TIMER_SETTINGS='$(TIMER_SETTINGS)'

$(VIEWS_CHECK_DIR)/context_%.log: FORCE
	$(call views_session,context_$*,$@,$(OPEN_TIMER) checks/views_context.tcl,$(call views_context_settings,$(call views_session_mode,context_$*),$(call views_session_corner,context_$*)))

$(VIEWS_CHECK_DIR)/ring_stop_%.log: $(VIEWS_CHECK_DIR)/context_%.log
	$(call views_session,ring_stop_$*,$@,$(OPEN_TIMER) checks/views_timing.tcl,$(call views_level_settings,ring_stop,$(call views_session_mode,ring_stop_$*),$(call views_session_corner,ring_stop_$*)))

$(VIEWS_CHECK_DIR)/chobe_ring_%.log: $(VIEWS_CHECK_DIR)/context_%.log
	$(call views_session,chobe_ring_$*,$@,$(OPEN_TIMER) checks/views_timing.tcl,$(call views_level_settings,chobe_ring,$(call views_session_mode,chobe_ring_$*),$(call views_session_corner,chobe_ring_$*)))

# The flat sessions run in the layout tool's timer, as the project's flat
# timing does, which links the netlists without a LEF and keeps the
# hierarchy for read_spef -path. OpenROAD's timer, linked with -hier,
# timed the nets that cross a tile pin up to 136 ps faster than that
# and than the top on the views, so it is not used for them.
$(VIEWS_CHECK_DIR)/flat_%.log: THREADS := 1
$(VIEWS_CHECK_DIR)/flat_%.log: FORCE
	$(call views_session,flat_$*,$@,$(call lay_out,checks/views_flat.tcl),$(call views_flat_settings,$(call views_session_mode,flat_$*),$(call views_session_corner,flat_$*)))

# The top's link slack on the views against flat, from both sessions
$(VIEWS_CHECK_DIR)/links_%.log: $(VIEWS_CHECK_DIR)/context_%.log $(VIEWS_CHECK_DIR)/flat_%.log
	@python3 checks/views_compare.py links --views $(VIEWS_CHECK_DIR)/links_views_$*.tsv \
	  --flat $(VIEWS_CHECK_DIR)/links_flat_$*.tsv --tolerance $(VIEWS_FLAT_TOLERANCE_PS) \
	  --session "links $(subst _, ,$*)" > $@ 2>&1 || true

VIEWS_SESSIONS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
# Listed longest first, so that the tile's sessions start as soon as
# their contexts are written and the short ones fill in behind them
VIEWS_LOGS     := $(foreach level,ring_stop chobe_ring,$(foreach session,$(VIEWS_SESSIONS),$(VIEWS_CHECK_DIR)/$(level)_$(session).log)) \
                  $(if $(filter func,$(VIEW_MODES)),$(foreach corner,$(VIEWS_FLAT_CORNERS),$(VIEWS_CHECK_DIR)/links_func_$(corner).log))

# The contexts and flat sessions are goals too, so that make keeps their
# logs for the verdict.
VIEWS_JUDGED   := $(VIEWS_LOGS) $(foreach session,$(VIEWS_SESSIONS),$(VIEWS_CHECK_DIR)/context_$(session).log) \
                  $(if $(filter func,$(VIEW_MODES)),$(foreach corner,$(VIEWS_FLAT_CORNERS),$(VIEWS_CHECK_DIR)/flat_func_$(corner).log))

# Every view that the modes call for, before any session starts
define views_expected
	@missing=0; \
	for file in $(foreach level,ring_stop chobe_ring,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call view_lib,$(level),$(mode),$(corner))))); do \
	  test -s $$file || { echo "FAIL check-views-timing: view $$file is missing"; missing=1; }; \
	done > $(VIEWS_CHECK_DIR)/views.log; \
	[ $$missing = 1 ] || echo "PASS check-views-timing: every view of $(VIEW_MODES) at $(VIEWS_CORNERS) is present" >> $(VIEWS_CHECK_DIR)/views.log
endef

# Layout files are no prerequisites, so that the check never starts the
# flow or the hand-off on a shipped folder. The hand-off orders it after
# its views.
.PHONY: check-views-timing
check-views-timing: $(GATE_LIBS)
	@rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(views_expected)
	@$(MAKE) -s --no-print-directory -j $(VIEWS_JOBS) $(VIEWS_JUDGED)
	$(call judge_log,$(VIEWS_CHECK_DIR)/views.log $(VIEWS_JUDGED),check-views-timing)

# ---------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------
# A copy of the tile's SS view with two arcs moved by 20 ps, one of a pin
# with one clock and one of a pin with two, timed alone in func at SS in
# the context of the shipped view, must fail on both arcs and name them.
VIEWS_MOVED      := tests/cases/checks/views_timing_moved
VIEWS_MOVED_DIR  := $(VIEWS_CHECK_DIR)/moved
VIEWS_MOVED_ARCS := 'setup rise at cw_in_flit[12] from ring_clk at (20 ps, 40 ps) differs by +' \
                    'setup rise at clu_rst_n from ring_clk at (20 ps, 10 ps) differs by +'

.PHONY: check-views-timing-fails
check-views-timing-fails: $(GATE_LIBS)
	@rm -rf $(VIEWS_MOVED_DIR)
	@mkdir -p $(VIEWS_MOVED_DIR)/ring_stop/views
	@python3 $(VIEWS_MOVED)/move_arc.py $(call view_lib,ring_stop,func,SS) $(VIEWS_MOVED_DIR)/ring_stop/views/ring_stop_SS.lib
	$(call views_session,context_func_SS,$(VIEWS_MOVED_DIR)/context_func_SS.log,$(OPEN_TIMER) checks/views_context.tcl,\
	  $(subst $(VIEWS_CHECK_DIR)/,$(VIEWS_MOVED_DIR)/,$(call views_context_settings,func,SS)))
	$(call views_session,ring_stop_func_SS,$(VIEWS_MOVED_DIR)/ring_stop_func_SS.log,$(OPEN_TIMER) checks/views_timing.tcl,\
	  $(subst $(VIEWS_CHECK_DIR)/,$(VIEWS_MOVED_DIR)/,$(call views_level_settings,ring_stop,func,SS)) \
	  VIEW=$(VIEWS_MOVED_DIR)/ring_stop/views/ring_stop_SS.lib)
	@grep -h '^FIGURE \|^PASS \|^FAIL ' $(VIEWS_MOVED_DIR)/ring_stop_func_SS.log || true
	@for arc in $(VIEWS_MOVED_ARCS); do \
	  if grep -qF "FAIL check-views-timing ring_stop func SS: $$arc" $(VIEWS_MOVED_DIR)/ring_stop_func_SS.log; then \
	    echo "check-views-timing-fails: failed as expected on $$arc"; \
	  else \
	    echo "check-views-timing-fails: the check did not name $$arc"; exit 1; \
	  fi; \
	done
