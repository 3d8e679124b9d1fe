# ---------------------------------------------------------------
# pictures.mk  Unit pictures and cell counts of both levels
# ---------------------------------------------------------------

-include tools/pnr.mk

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
CONVERT      ?= convert

UNIT_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
UNIT_TILE    = $(BUILD)/ring_stop

# ---------------------------------------------------------------
# Unit pictures
# ---------------------------------------------------------------
# The script writes a drawing and a table of each unit's box and
# centroid beside it. The PNG is cut to 64 colours to stay small.
define unit_picture
	@echo "picture: $@"
	@$(PYTHON) flow/picture_units.py --level $(1) --def $< --lef $(UNIT_LEFS) $(2) \
	  --drawing $(@D)/units.mvg --table $(@D)/units.tsv
	@$(CONVERT) mvg:$(@D)/units.mvg -dither None -colors 64 -define png:exclude-chunk=date,time PNG8:$@
endef

# The pictures are drawn from the shipped layouts.
$(BUILD)/ring_stop/units.png: $(BUILD)/ring_stop/final.def flow/picture_units.py
	$(call unit_picture,ring_stop,)

$(BUILD)/chobe_ring/units.png: $(BUILD)/chobe_ring/final.def $(UNIT_TILE)/final.def $(UNIT_TILE)/views/ring_stop.lef flow/picture_units.py
	$(call unit_picture,chobe_ring,$(UNIT_TILE)/views/ring_stop.lef --tile-def $(UNIT_TILE)/final.def)

# runs/pictures/*_units.png are generated here from the final layouts and
# committed, so that the documents can show them without a build.
runs/pictures/%_units.png: $(BUILD)/%/units.png
	@cp $< $@

runs/pictures/%_route.png: $(BUILD)/%/route.png
	@cp $< $@

.PHONY: pictures
pictures: $(foreach level,ring_stop chobe_ring,runs/pictures/$(level)_units.png runs/pictures/$(level)_route.png)

# ---------------------------------------------------------------
# Cell counts
# ---------------------------------------------------------------
# Every stage of the shipped layouts
COUNT_STAGES := 4_place 5_cts 6_route 7_eco 8_final
COUNT_FILES   = $(foreach level,ring_stop chobe_ring,$(foreach stage,$(COUNT_STAGES),$(BUILD)/$(level)/$(stage).cells))

$(BUILD)/%.cells: $(BUILD)/%.odb flow/cell_count.tcl
	@echo "cell count: $<"
	@env DATABASE=$< REPORT=$@ $(call lay_out,flow/cell_count.tcl) > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }

.PHONY: cell-counts
cell-counts: $(COUNT_FILES)
	@for level in ring_stop chobe_ring; do \
	  paste $(foreach stage,$(COUNT_STAGES),$(BUILD)/$$level/$(stage).cells); echo; \
	done
