# ---------------------------------------------------------------
# ci.mk  Continuous integration steps and their summary
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Steps
# ---------------------------------------------------------------
CI_STEPS := ci-functions ci-bench-connections ci-model ci-cases \
            ci-place-tile ci-sdc-tile ci-floorplan ci-floorplan-bad ci-equiv-tile \
            ci-early-tile ci-early-top ci-xprop

CI_JOBS ?= 7

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); \
	        echo "PASS  $$step  $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL  $$step  $$(( $$(date +%s) - start )) s"; \
	        tail -n 40 build/ci/$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------
# Sign-off groups that need only the sources
# ---------------------------------------------------------------
# Both levels run side by side, each on half the cores, since the
# mutants repeat the bench many times. Coverage is held from RTL freeze on.
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants,faults

ci-functions:
	@mkdir -p build/ci
	@signoff run signoff/chobe_ring.toml --only $(CI_BENCH_CHECKS) -j $(CI_JOBS) \
	    --out build/signoff/ci-chobe_ring > build/ci/functions-chobe_ring.log 2>&1 & top=$$!; \
	signoff run signoff/ring_stop.toml --only $(CI_BENCH_CHECKS) -j $(CI_JOBS) \
	    --out build/signoff/ci-ring_stop > build/ci/functions-ring_stop.log 2>&1 & tile=$$!; \
	wait $$top; top_status=$$?; wait $$tile; tile_status=$$?; \
	tail -n 12 build/ci/functions-chobe_ring.log build/ci/functions-ring_stop.log; \
	test $$top_status -eq 0 && test $$tile_status -eq 0

# The bench on a top built with two connections
ci-bench-connections: bench-connections

# ---------------------------------------------------------------
# Reference model and compiled schedules
# ---------------------------------------------------------------
ci-model:
	python3 -m pytest -q model

ci-cases:
	python3 model/compile_cases.py --out tests/cases --check

# ---------------------------------------------------------------
# Tile through global placement, its checks and its equivalence
# ---------------------------------------------------------------
ci-place-tile: place-ring_stop

# The check never starts the flow itself, so placement comes first.
ci-sdc-tile: place-ring_stop
	@$(MAKE) --no-print-directory check-sdc-names

ci-floorplan: check-floorplan-ring_stop

ci-floorplan-bad: check-floorplan-fails

ci-equiv-tile: equiv-ring_stop

ci-xprop: check-xprop

# ---------------------------------------------------------------
# Early sign-off of both levels
# ---------------------------------------------------------------
ci-early-tile: place-ring_stop
	signoff run signoff/ring_stop.toml --early build/ring_stop/4_place.def -j $(CI_JOBS) --out build/signoff/early-ring_stop

ci-early-top: synth-chobe_ring
	signoff run signoff/chobe_ring.toml --early build/chobe_ring/synth.v -j $(CI_JOBS) --out build/signoff/early-chobe_ring
