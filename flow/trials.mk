# ============================================================================
# trials.mk : placement trials on a copy of the global-route database
# ============================================================================

TRIAL_NAME    ?= pad1
TRIAL_PAD     ?= 1
TRIAL_MASTERS ?= *
TRIAL_BAND    ?=
TRIAL_ITERS   ?= 0
TRIAL_MIRROR  ?= 0
TRIAL_THREADS ?= 4
TRIAL_OUT      = $(CURDIR)/build/trials/$(FLOW_VARIANT)_$(TRIAL_NAME)

.PHONY: route-trial

# The trial reads the flow's global-route database and writes nothing back
# to the flow's folders.
route-trial: grt
	@mkdir -p $(TRIAL_OUT)
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(TRIAL_THREADS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/trials/route_trial.tcl RUN_LOG_NAME_STEM=8_trial_$(TRIAL_NAME) \
	  TRIAL_PAD=$(TRIAL_PAD) 'TRIAL_MASTERS=$(TRIAL_MASTERS)' 'TRIAL_BAND=$(TRIAL_BAND)' \
	  TRIAL_ITERS=$(TRIAL_ITERS) TRIAL_MIRROR=$(TRIAL_MIRROR) TRIAL_OUT=$(TRIAL_OUT) > $(TRIAL_OUT)/trial.log 2>&1
	@grep "^trial:" $(TRIAL_OUT)/trial.log
