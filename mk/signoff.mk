# ---------------------------------------------------------------
# signoff.mk  Full sign-off of both levels and the project checks
# ---------------------------------------------------------------

SIGNOFF_JOBS ?= 8

# A release run applies the release bars on top of every check: nothing
# may stand open, and the main figures must lie within 2% of
# runs/signoff.csv. SIGNOFF_FLAGS= gives a plain run.
SIGNOFF_FLAGS ?= --release

.PHONY: signoff signoff-ring_stop signoff-chobe_ring

# The top's run reads the tile's own run, so the tile goes first, and one
# whole run is made at a time. The project's checks all run after it, each
# whatever the others gave, and any that fails fails the target.
signoff: signoff-chobe_ring
	$(MAKE) --no-print-directory -k checks

signoff-ring_stop: layout
	signoff run signoff/ring_stop.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The top's feed points follow its bump sites, which its grid stage lists.
signoff-chobe_ring: signoff-ring_stop
	python3 flow/bump_sources.py --check
	signoff run signoff/chobe_ring.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: bump-sources
bump-sources: build/chobe_ring/3_pdn.odb
	python3 flow/bump_sources.py
