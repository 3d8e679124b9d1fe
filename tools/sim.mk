# ---------------------------------------------------------------
# sim.mk  Simulator command for gate-level check runs
# ---------------------------------------------------------------

# $(call simulate_netlist,FILE_LIST,TOP,SEED) compiles and runs a testbench
# on a netlist in four states. The kit's cell models keep their function
# and lose their timing, which zero-delay runs do not need.
simulate_netlist = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) -nospecify
