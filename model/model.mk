# ============================================================================
# model.mk : Murphi checks and reference model tests
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_MODELS  := bank_pipeline ring_crossing

RUMUR       ?= rumur
MODEL_CC    ?= cc
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --colour off
MODEL_CFLAGS := -O2 -mcx16

# Each mutant changes one constant and must give a counterexample:
# name, model, constant, value.
MODEL_MUTANTS := \
  no_forward:bank_pipeline:FORWARD:0 \
  lane_or_write:bank_pipeline:WRITE_MASKED:0 \
  request_sync_cleared:ring_crossing:REQUEST_SYNC_RESET:1 \
  ratio_three:ring_crossing:CORE_EDGES_PER_RING:3 \
  plain_core_reset_sync:ring_crossing:CORE_RESET_ASYNC:0 \
  equal_clocks:ring_crossing:CORE_EDGES_PER_RING:1

.PHONY: model model-tool model-murphi model-mutants model-test

model: model-murphi model-mutants model-test

# ----------------------------------------------------------------------------
# Tool check
# ----------------------------------------------------------------------------

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tool
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A pass needs exit status 0 and the verifier's own closing line.
model-murphi: model-tool $(MODEL_MODELS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_MODELS); do \
	  echo "model: $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A3 "State Space Explored" $(MODEL_BUILD)/$$name.log | grep states; \
	  if [ $$status -eq 124 ]; then echo "model: $$name FAILED, time-out after $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log" >&2; exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

model-mutants: model-tool
	@mkdir -p $(MODEL_BUILD)/mutants
	@for entry in $(MODEL_MUTANTS); do \
	  name=$$(echo $$entry | cut -d: -f1); \
	  model=$$(echo $$entry | cut -d: -f2); \
	  constant=$$(echo $$entry | cut -d: -f3); \
	  value=$$(echo $$entry | cut -d: -f4); \
	  base=$(MODEL_BUILD)/mutants/$$name; \
	  sed -E "s/^(  $$constant +: )[0-9]+;/\1$$value;/" $(MODEL_SOURCE)/$$model.m > $$base.m; \
	  if cmp -s $$base.m $(MODEL_SOURCE)/$$model.m; then echo "model: mutant $$name did not change $$constant" >&2; exit 1; fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --quiet --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $$base.log; then \
	    echo "model: mutant $$name ($$constant = $$value) caught: $$(grep -m1 -E 'failed|violated' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model: mutant $$name ($$constant = $$value) NOT caught (exit $$status), see $$base.log" >&2; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py
