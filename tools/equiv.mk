# ---------------------------------------------------------------
# equiv.mk  Equivalence of each level's netlist with its RTL
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Settings
# ---------------------------------------------------------------
EQUIV_JOB  := tools/equiv_job.py
EQUIV_WALL ?= 3600

EQUIV_CLOCKS_ring_stop  := ring_clk clu_clk scan_clk
EQUIV_CLOCKS_chobe_ring := ring_clk scan_clk $(foreach k,0 1 2 3 4 5 6 7,c$(k)_clk)

# Scan outputs differ once the chains are stitched, and scan_en low leaves
# the functional logic to compare.
EQUIV_CONSTANTS    := scan_en=0
EQUIV_REMOVE_PORTS := scan_out

# The netlist that the check proves, by level folder. The flow points it
# at the placed netlist once there is one.
equiv_netlist = $(1)/synth.v

# ---------------------------------------------------------------
# Rules
# ---------------------------------------------------------------
build/%/equiv/key: FORCE $$(call equiv_netlist,build/$$*)
	$(call content_key,$(call equiv_netlist,build/$*) $(RTL_SOURCES) tools/equiv.mk $(EQUIV_JOB),\
	    $(EQUIV_VERSION) $(SYNTH_VERSION) $(call connections_of,$*) $(SLOW_LIBS) $(EQUIV_CONSTANTS) $(EQUIV_REMOVE_PORTS))

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with the inputs one below.
build/%/equiv/pass: build/%/equiv/key
	@echo "equivalence: $(call equiv_netlist,build/$*) against the RTL, in $(@D)"
	@rm -rf $@ $(@D)/work
	@mkdir -p $(@D)/work/inputs
	@$(SYNTH) ref --top $(call level_of,$*) -f $(RTL_LIST) -D RING_CONNECTIONS=$(call connections_of,$*) \
	    $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(call synth_boxes,$*)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	    --findings $(@D)/work/inputs/reference.findings -o $(@D)/work/inputs/reference.v \
	    > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	@python3 $(EQUIV_JOB) --work $(@D)/work --top $(call level_of,$*) --netlist $(call equiv_netlist,build/$*) \
	    --hints build/$*/synth.hints --libs $(SLOW_LIBS) --clocks $(EQUIV_CLOCKS_$(call level_of,$*)) \
	    --constants $(EQUIV_CONSTANTS) --remove $(EQUIV_REMOVE_PORTS) --threads $(THREADS) --wall $(EQUIV_WALL)
	@cd "$$(readlink -f $(@D)/work)" && { $(EQUIV) --config job.yaml > ../eqcheck.out 2>&1 \
	    || { tail -20 ../eqcheck.out; exit 1; }; }
	@grep -h 'Verdict' $(@D)/eqcheck.out | sed 's/.*\[eqcheck\] //'
	@touch $@
