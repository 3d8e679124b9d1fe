# ---------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout and checking tools
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Commands
# ---------------------------------------------------------------
SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)
PNR_VERSION   := $(shell $(PNR) --version 2>&1 | head -1)
SIM_VERSION   := $(shell $(SIM) --version 2>&1 | head -1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>&1 | head -1)

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high

# $(call synthesize,TOP,FOLDER,CONNECTIONS,BLACKBOXES,SDC)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) \
    top         $(1) \
    out         $(2) \
    connections $(3) \
    blackboxes  '$(4)' \
    sdc         $(5) \
    files       $(RTL_LIST) \
    libs        '$(SLOW_LIBS)' \
    lefs        '$(KIT_LEFS)' \
    rc          $(PLATFORM_DIR)/setRC.tcl \
    sdc_dir     $(dir $(SIGNOFF_SDC)) \
    dont_use    '$(DONT_USE_CELLS)' \
    clock_gate  $(CLOCK_GATE_CELL) \
    effort      $(SYNTH_EFFORT) \
    threads     $(THREADS)

SYNTH_SETTINGS = $(SYNTH_VERSION) $(SYNTH_EFFORT) $(SLOW_LIBS) $(KIT_LEFS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL)

# ---------------------------------------------------------------
# Layout and simulation
# ---------------------------------------------------------------
# $(call lay_out,SCRIPT) runs a layout script that keeps to OpenROAD's commands
lay_out = $(PNR) -exit -no_init -threads $(THREADS) $(1)

# $(call simulate,FILE_LIST,TOP,SEED) compiles and runs a testbench in four states
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)
