# ---------------------------------------------------------------
# bench.mk  Testbench on a top built with two connections
# ---------------------------------------------------------------

# The sign-off runs the bench on the delivered top alone, with five
# connections. This build sets RING_CONNECTIONS, from which the top and
# every tile take their size, and plays the runs whose schedules use
# connections 0 and 1 only or follow C, as the sweep schedules do.
BENCH_CONNECTIONS := 2
BENCH_TRIAL_RUNS  := burst reconfig clocks faults
BENCH_TRIAL_DIR   := build/bench-connections$(BENCH_CONNECTIONS)
BENCH_PERIOD_NS   := 0.943

# A run passes on its BENCH PASS line with no error printed, so one that
# cannot start fails as well.
.PHONY: bench-connections
bench-connections: THREADS := 2
bench-connections:
	@mkdir -p $(BENCH_TRIAL_DIR)
	@for run in $(BENCH_TRIAL_RUNS); do \
	  { cat $(RTL_LIST) tb/models.f tb/files.f; \
	    echo "+define+RING_CONNECTIONS=$(BENCH_CONNECTIONS)"; \
	    echo "+test=$$run"; \
	    echo "+period_ns=$(BENCH_PERIOD_NS)"; } > $(BENCH_TRIAL_DIR)/$$run.f; \
	  timeout 600 $(call simulate,$(BENCH_TRIAL_DIR)/$$run.f,chobe_ring_tb,1) > $(BENCH_TRIAL_DIR)/$$run.log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $(BENCH_TRIAL_DIR)/$$run.log && ! grep -q '^BENCH FAIL\|^ERROR' $(BENCH_TRIAL_DIR)/$$run.log; then \
	    echo "PASS bench-connections C=$(BENCH_CONNECTIONS) $$run"; \
	  else \
	    echo "FAIL bench-connections C=$(BENCH_CONNECTIONS) $$run"; \
	    grep -m 12 '^ERROR\|^BENCH' $(BENCH_TRIAL_DIR)/$$run.log || true; \
	  fi; \
	done > $(BENCH_TRIAL_DIR)/check.log
	@cat $(BENCH_TRIAL_DIR)/check.log
	@! grep -q '^FAIL ' $(BENCH_TRIAL_DIR)/check.log
	@test $$(grep -c '^PASS ' $(BENCH_TRIAL_DIR)/check.log) -eq $(words $(BENCH_TRIAL_RUNS))
