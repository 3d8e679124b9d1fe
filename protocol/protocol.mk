# ---------------------------------------------------------------
# protocol.mk  Model checking of the ring protocol
# ---------------------------------------------------------------

PROTOCOL_BUILD  := build/protocol
PROTOCOL_MODELS := messages pipeline
MODEL_SECONDS   := 300

.PHONY: model
.SECONDARY: $(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%.c)

# ===============================================================
# Verifiers
# ===============================================================

$(PROTOCOL_BUILD)/%.c: protocol/%.m
	@mkdir -p $(PROTOCOL_BUILD)
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }
	rumur --quiet --output $@ $<

$(PROTOCOL_BUILD)/%.verifier: $(PROTOCOL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ===============================================================
# Runs
# ===============================================================

# A run that ends without its own pass line fails, time-outs included.
model: $(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%.verifier)
	@for name in $(PROTOCOL_MODELS); do \
	  log=$(PROTOCOL_BUILD)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(PROTOCOL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: FAIL, over $(MODEL_SECONDS) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "$$name: FAIL, see $$log"; exit 1; \
	  fi; \
	  echo "$$name: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)"; \
	done
