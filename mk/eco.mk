# ---------------------------------------------------------------
# eco.mk  Capture-mode ECO on the release 1.0 layouts
# ---------------------------------------------------------------

# The ECO starts from the final databases of release 1.0, which the
# layout stages rebuild unchanged, and writes each level's shipped layout
# into a folder of its own. Its final stage and views reuse the level's
# own scripts on that folder.
ECO_DIR      := $(BUILD)/eco
TOP_DIR      ?= $(BUILD)/chobe_ring
TILE_ECO     := $(ECO_DIR)/ring_stop
TOP_ECO      := $(ECO_DIR)/chobe_ring
ECO_TCL      := eco/settings.tcl eco/modes.tcl eco/placement.tcl flow/eco.tcl $(STAGE_TCL)
CAPTURE_SDC_ring_stop  := constraints/ring_stop_capture.sdc
CAPTURE_SDC_chobe_ring := constraints/chobe_ring_capture.sdc

eco_env = SDC_FILE=constraints/$(1)_func.sdc SHIFT_SDC_FILE=constraints/$(1)_shift.sdc \
          CAPTURE_SDC_FILE=$(CAPTURE_SDC_$(1))

TILE_ECO_LEF  = $(TILE_ECO)/views/ring_stop.lef
TILE_ECO_LIBS = $(foreach corner,SS TT FF,$(TILE_ECO)/views/ring_stop_$(corner).lib)
TOP_ECO_ENV   = MACRO_LEFS=$(TILE_LEF) TILE_DIR=$(TILE_ECO)

# ---------------------------------------------------------------
# Tile
# ---------------------------------------------------------------
$(TILE_ECO)/eco.key: $(TILE_DIR)/8_final.odb $(CAPTURE_SDC_ring_stop) $(SDC_ring_stop) $(SHIFT_SDC_ring_stop) \
                     flow/ring_stop/settings.tcl eco/ring_stop/eco.tcl $(ECO_TCL) FORCE
	$(stamp)

$(TILE_ECO)/7_eco.odb $(TILE_ECO)/7_eco.summary &: $(TILE_ECO)/eco.key
	$(call run_stage,eco/ring_stop/eco.tcl,$(TILE_ECO)/7_eco.log,$(TILE_ECO)/7_eco.odb $(TILE_ECO)/7_eco.summary,\
	  $(call eco_env,ring_stop) START_DB=$(TILE_DIR)/8_final.odb)

$(TILE_ECO)/final.key: $(TILE_ECO)/7_eco.odb $(SDC_ring_stop) $(SHIFT_SDC_ring_stop) flow/ring_stop/settings.tcl \
                       flow/ring_stop/final.tcl flow/abstract.tcl $(STAGE_TCL) FORCE
	$(stamp)

TILE_ECO_FINAL = $(TILE_ECO)/8_final.odb $(TILE_ECO)/final.def $(TILE_ECO)/final.v $(TILE_ECO)/final.spef $(TILE_ECO_LEF)

$(TILE_ECO_FINAL) &: $(TILE_ECO)/final.key
	$(call run_stage,flow/ring_stop/final.tcl,$(TILE_ECO)/8_final.log,$(TILE_ECO_FINAL),$(call eco_env,ring_stop))

$(TILE_ECO)/views/ring_stop_%.lib: $(TILE_ECO)/8_final.odb $(TILE_ECO)/final.spef $(TILE_VIEW_SDC) flow/ring_stop/views.tcl
	@rm -f $@
	@echo "layout: flow/ring_stop/views.tcl, $* (ECO)"
	@env BUILD_DIR=$(TILE_ECO) CORNER=$* VIEW_SDC=$(TILE_VIEW_SDC) $(pinned) $(call lay_out,flow/ring_stop/views.tcl) \
	  > $(TILE_ECO)/views/ring_stop_$*.log 2>&1 || { tail -40 $(TILE_ECO)/views/ring_stop_$*.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------
# Top
# ---------------------------------------------------------------
$(TOP_ECO)/scan_offset.key: $(TOP_DIR)/8_final.odb $(CAPTURE_SDC_chobe_ring) $(TILE_ECO_LIBS) \
                            flow/chobe_ring/settings.tcl eco/chobe_ring/scan_offset.tcl eco/chobe_ring/route.tcl $(ECO_TCL) FORCE
	$(stamp)

$(TOP_ECO)/7_scan_offset.odb $(TOP_ECO)/scan_offset.resized &: $(TOP_ECO)/scan_offset.key
	$(call run_stage,eco/chobe_ring/scan_offset.tcl,$(TOP_ECO)/7_scan_offset.log,\
	  $(TOP_ECO)/7_scan_offset.odb $(TOP_ECO)/scan_offset.resized,\
	  $(call eco_env,chobe_ring) $(TOP_ECO_ENV) START_DB=$(TOP_DIR)/8_final.odb)

$(TOP_ECO)/eco.key: $(TOP_ECO)/7_scan_offset.odb $(TILE_ECO_LIBS) \
                    $(SDC_chobe_ring) $(SHIFT_SDC_chobe_ring) $(CAPTURE_SDC_chobe_ring) \
                    flow/chobe_ring/settings.tcl eco/chobe_ring/eco.tcl eco/chobe_ring/route.tcl $(ECO_TCL) FORCE
	$(stamp)

$(TOP_ECO)/7_eco.odb $(TOP_ECO)/7_eco.summary &: $(TOP_ECO)/eco.key
	$(call run_stage,eco/chobe_ring/eco.tcl,$(TOP_ECO)/7_eco.log,$(TOP_ECO)/7_eco.odb $(TOP_ECO)/7_eco.summary,\
	  $(call eco_env,chobe_ring) $(TOP_ECO_ENV))

$(TOP_ECO)/final.key: $(TOP_ECO)/7_eco.odb $(TILE_ECO_LIBS) $(SDC_chobe_ring) $(SHIFT_SDC_chobe_ring) \
                      flow/chobe_ring/settings.tcl flow/chobe_ring/final.tcl $(STAGE_TCL) FORCE
	$(stamp)

TOP_ECO_FINAL = $(TOP_ECO)/8_final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/final.spef

$(TOP_ECO_FINAL) &: $(TOP_ECO)/final.key
	$(call run_stage,flow/chobe_ring/final.tcl,$(TOP_ECO)/8_final.log,$(TOP_ECO_FINAL),\
	  $(call eco_env,chobe_ring) $(TOP_ECO_ENV))

# ---------------------------------------------------------------
# Layouts and pictures
# ---------------------------------------------------------------
# $(1) level folder, $(2) level, $(3) extra LEFs, $(4) block layouts
define eco_stream
	@echo "stream: $@"
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/stream.py -rd design=$(2) -rd def_file=$< -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(CELL_LEFS) $(3)" -rd gds_files="$(CELL_GDS) $(4)" \
	  > $(1)/final.gds.log 2>&1 || { tail -20 $(1)/final.gds.log; rm -f $@; exit 1; }
endef

$(TILE_ECO)/final.gds: $(TILE_ECO)/final.def flow/stream.py
	$(call eco_stream,$(TILE_ECO),ring_stop,,)

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def flow/stream.py $(TILE_ECO_LEF) $(TILE_ECO)/final.gds
	$(call eco_stream,$(TOP_ECO),chobe_ring,$(TILE_ECO_LEF),$(TILE_ECO)/final.gds)

$(ECO_DIR)/%/route.png: $(ECO_DIR)/%/final.def flow/picture.tcl flow/%/settings.tcl
	@echo "picture: $@"
	@env QT_QPA_PLATFORM=offscreen SETTINGS=flow/$*/settings.tcl DEF_FILE=$< IMAGE_FILE=$@ \
	  $(if $(filter chobe_ring,$*),$(TOP_ECO_ENV) MACRO_LEFS=$(TILE_ECO_LEF)) \
	  RESOLUTION_SETTING=route_resolution $(PICTURE) flow/picture.tcl > $(@D)/route.png.log 2>&1 || { tail -20 $(@D)/route.png.log; exit 1; }

.PHONY: eco-ring_stop eco-chobe_ring eco
eco-ring_stop: $(TILE_ECO)/final.gds $(TILE_ECO_LIBS) $(TILE_ECO)/route.png
eco-chobe_ring: eco-ring_stop $(TOP_ECO)/final.gds $(TOP_ECO)/route.png
eco: eco-chobe_ring
