# ============================================================================
# eco2.mk : second ECO round of the final revision
# ============================================================================

# Up to release 1.0 the first round routed every signal net again, and in
# the final revision that route left one 20-load net of the update
# broadcast over the slew limit and six match paths under 0 ps of setup.
# The second round extracts the first round's database and runs the same
# ECO script on it, with the timing repair of flow/eco2/eco2.tcl; where
# sign-off's slack check passes and nothing misses, it writes the first
# round's database again unchanged.
ECO2_VARIANT = $(FLOW_VARIANT)_eco2
ECO2_WORK    = $(CURDIR)/build/flow/$(ECO2_VARIANT)
ECO2_RESULTS = $(ECO2_WORK)/results/asap7/cacique_sync/$(ECO2_VARIANT)
ECO2_EXTRACT = build/signoff/extract_$(ECO_VARIANT)
ECO2_FILES   = flow/eco2.mk flow/eco2/eco2.tcl $(wildcard flow/eco/*.tcl flow/eco/*.py) flow/cts/clock_gate_sizing.tcl flow/cts/cacique_sync_tree.sdc
ECO2_THREADS = 14
ECO2_LOG     = $(FLOW_WORK)/logs/asap7/cacique_sync/$(FLOW_VARIANT)/7_eco2.log

# The database that sign-off, the views and the pictures take: the second
# round's for the final revision, the first's for the base
ECO_LAST        = $(if $(filter final,$(FLOW_VARIANT)),$(ECO2_VARIANT),$(ECO_VARIANT))
ECO_LAST_TARGET = $(if $(filter final,$(FLOW_VARIANT)),eco2,eco)

ORFS_ECO2 = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(ECO2_VARIANT) \
  WORK_HOME=$(ECO2_WORK) \
  NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INCLUDES))" \
  VERILOG_DEFINES="$(RTL_DEFINES)"

.PHONY: eco2

eco2: eco
	@hash=$$(cat $(ECO2_FILES) $(ECO_WORK)/eco.hash | sha256sum | cut -c1-16); \
	if [ -f $(ECO2_WORK)/eco.hash ] && [ "$$(cat $(ECO2_WORK)/eco.hash)" = "$$hash" ]; then \
	  echo "eco2: inputs unchanged ($$hash), kept"; exit 0; \
	fi; \
	set -e; rm -f $(ECO2_WORK)/eco.hash $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/eco_nets.txt; mkdir -p $(ECO2_RESULTS); \
	signoff run $(ECO_CONFIG) -D layout=$(ECO_VARIANT) --only parasitics,slack -j 8 --out $(ECO2_EXTRACT) \
	  || echo "eco2: sign-off's slack check fails on the first round's database"; \
	for corner in SS FF TT; do \
	  [ -s $(ECO2_EXTRACT)/parasitics/$$corner.spef ] || { echo "eco2: no $$corner parasitics"; exit 1; }; \
	done; \
	slack_met=$$($(PYTHON) -c 'import json, sys; sys.stdout.write(str(int(json.load(open("$(ECO2_EXTRACT)/report.json"))["checks"]["slack"]["status"] == "pass")))'); \
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(ECO2_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco2/eco2.tcl RUN_LOG_NAME_STEM=7_eco2 \
	  ECO_SCRIPT=$(CURDIR)/flow/eco/eco.tcl \
	  CORNERS="slow fast typ" 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_SPEF_SLOW=$(CURDIR)/$(ECO2_EXTRACT)/parasitics/SS.spef \
	  ECO_SPEF_FAST=$(CURDIR)/$(ECO2_EXTRACT)/parasitics/FF.spef ECO_SPEF_TYP=$(CURDIR)/$(ECO2_EXTRACT)/parasitics/TT.spef \
	  ECO_RESULTS=$(ECO2_RESULTS) ECO_REPORT=$(ECO2_WORK)/eco.rpt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLACK_MET=$$slack_met ECO_ROUTE=$(ECO_ROUTE) ECO_HALO=$(ECO_HALO) \
	  ECO_SPLIT_LOADS=$(ECO_SPLIT_LOADS) ECO_SPLIT_BUFFER=$(ECO_SPLIT_BUFFER) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_SPAN=$(ECO_CLOCK_SPAN) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER); \
	grep -q "^eco: written" $(ECO2_LOG); \
	[ -f $(ECO2_RESULTS)/6_1_fill.odb ]; \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc $(ECO2_RESULTS)/; \
	$(ORFS_ECO2) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-6_final.sdc do-6_report do-gds; \
	$(call eco_compare_wires,$(ECO_FINAL),$(ECO2_RESULTS)/6_final.odb,$(ECO2_RESULTS)/eco_nets.txt,$(ECO2_WORK)); \
	echo $$hash > $(ECO2_WORK)/eco.hash
