# ---------------------------------------------------------------
# handoff.mk  Hand-off views of both levels, gathered in one folder
# ---------------------------------------------------------------

HANDOFF := build/handoff

TILE_HANDOFF := build/ring_stop/final.gds build/ring_stop/final.v build/ring_stop/final.spef \
                build/ring_stop/views/ring_stop.lef \
                $(foreach corner,SS TT FF,build/ring_stop/views/ring_stop_$(corner).lib)
TOP_HANDOFF  := build/chobe_ring/final.gds build/chobe_ring/final.v
SDC_HANDOFF  := $(foreach level,ring_stop chobe_ring,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))

.PHONY: handoff

# Every file must exist: a missing view fails the target.
handoff: layout
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/ring_stop $(HANDOFF)/chobe_ring $(HANDOFF)/sensor_site
	cp $(TILE_HANDOFF) $(HANDOFF)/ring_stop/
	cp $(TOP_HANDOFF) $(HANDOFF)/chobe_ring/
	cp $(filter constraints/ring_stop_%,$(SDC_HANDOFF)) $(HANDOFF)/ring_stop/
	cp $(filter constraints/chobe_ring_%,$(SDC_HANDOFF)) $(HANDOFF)/chobe_ring/
	cp views/sensor_site.lef views/sensor_site.v $(HANDOFF)/sensor_site/
	python3 flow/pin_order.py build/ring_stop/final.def $(HANDOFF)/ring_stop/ring_stop_pins.tsv
	python3 flow/pin_order.py build/chobe_ring/final.def $(HANDOFF)/chobe_ring/chobe_ring_pins.tsv
	@cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF)"
