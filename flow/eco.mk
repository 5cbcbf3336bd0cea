# ============================================================================
# eco.mk : ECO stage on the routed database, with sign-off's parasitics
# ============================================================================

ECO_VARIANT  = $(FLOW_VARIANT)_eco
ECO_WORK     = $(CURDIR)/build/flow/$(ECO_VARIANT)
ECO_RESULTS  = $(ECO_WORK)/results/asap7/cacique_sync/$(ECO_VARIANT)
ECO_FINAL    = $(ECO_RESULTS)/6_final.odb
ECO_EXTRACT  = build/signoff/extract_$(FLOW_VARIANT)
ECO_CONFIG   = $(if $(filter final,$(FLOW_VARIANT)),signoff/cacique_sync_final.toml,signoff/cacique_sync.toml)
ECO_FILES    = flow/eco.mk $(wildcard flow/eco/*.tcl flow/eco/*.py) flow/cts/clock_gate_sizing.tcl flow/cts/cacique_sync_tree.sdc

# Hold is repaired to this margin over sign-off's own parasitics
ECO_HOLD_MARGIN = 3

# Wide nets that miss the slew limit are split into groups of this many
# loads at most, each behind one buffer
ECO_SPLIT_LOADS  = 16
ECO_SPLIT_BUFFER = BUFx6f_ASAP7_75t_L

# Cells on setup paths under this margin get their SLVT twins
ECO_SETUP_MARGIN = 10

# Clock pins over this slew at TT (limit 60 ps) have their leaf net split
# into groups spanning at most ECO_CLOCK_SPAN um, each behind a tree buffer
ECO_CLOCK_SLEW   = 55
ECO_CLOCK_SPAN   = 20
ECO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# Thread count of the stage's repair and of its scratch route
ECO_THREADS  = 12

# Wires of the changed nets alone are routed again (all: every signal net)
ECO_ROUTE    = changed

# Kept nets within this many um of the first clean route's new wires join
# the route once. None do: the check of eco_check.tcl names the kept nets
# that must join, and a halo of 0.1 um made the final revision's router
# rewrite 366 of 651 nets.
ECO_HALO     = 0
ECO_LOG_STEM ?= 7_eco
ECO_LOG      = $(FLOW_WORK)/logs/asap7/cacique_sync/$(FLOW_VARIANT)/$(ECO_LOG_STEM).log

ORFS_ECO = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(ECO_VARIANT) \
  WORK_HOME=$(ECO_WORK) \
  NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INCLUDES))" \
  VERILOG_DEFINES="$(RTL_DEFINES)"

# The nets whose wires a round changed, against the nets that it changed
# itself: a round may reroute at most ECO_WIRES_ALLOWED more, which the
# router rips up around the changed ones. A round that changed no wires is
# not compared.
ECO_WIRES_ALLOWED = 300

# database before, database after, net list, output folder
define eco_compare_wires
	if [ -s $(3) ]; then \
	  openroad -python -exit scripts/compare_wires.py $(1) $(2) --eco-nets $(3) --allow $(ECO_WIRES_ALLOWED) \
	    --out $(4)/rerouted_nets.txt > $(4)/compare_wires.log 2>&1 || { tail -15 $(4)/compare_wires.log; exit 1; }; \
	  grep "^compare-wires:" $(4)/compare_wires.log; \
	else \
	  echo "compare-wires: the round changed no wires, not compared"; \
	fi
endef

.PHONY: eco eco-compare-wires

# Sign-off extracts the routed database, the ECO repairs it over those
# parasitics and routes what changed, and the ECO variant's final stages
# write its reports, netlist and GDS. Like the flow stages, it runs again
# only when the content of its inputs changes.
eco: final
	@hash=$$(cat $(ECO_FILES) $(FLOW_WORK)/final.hash | sha256sum | cut -c1-16); \
	if [ -f $(ECO_WORK)/eco.hash ] && [ "$$(cat $(ECO_WORK)/eco.hash)" = "$$hash" ]; then \
	  echo "eco: inputs unchanged ($$hash), kept"; exit 0; \
	fi; \
	set -e; rm -f $(ECO_WORK)/eco.hash $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_nets.txt; mkdir -p $(ECO_RESULTS); \
	signoff run $(ECO_CONFIG) -D layout=$(FLOW_VARIANT) --only parasitics,slack -j 8 --out $(ECO_EXTRACT) \
	  || echo "eco: sign-off's slack check fails on the routed database"; \
	for corner in SS FF TT; do \
	  [ -s $(ECO_EXTRACT)/parasitics/$$corner.spef ] || { echo "eco: no $$corner parasitics"; exit 1; }; \
	done; \
	slack_met=$$($(PYTHON) -c 'import json, sys; sys.stdout.write(str(int(json.load(open("$(ECO_EXTRACT)/report.json"))["checks"]["slack"]["status"] == "pass")))'); \
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=$(ECO_LOG_STEM) \
	  CORNERS="slow fast typ" 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  ECO_ODB=$(FLOW_FINAL) ECO_SPEF_SLOW=$(CURDIR)/$(ECO_EXTRACT)/parasitics/SS.spef \
	  ECO_SPEF_FAST=$(CURDIR)/$(ECO_EXTRACT)/parasitics/FF.spef ECO_SPEF_TYP=$(CURDIR)/$(ECO_EXTRACT)/parasitics/TT.spef \
	  ECO_RESULTS=$(ECO_RESULTS) ECO_REPORT=$(ECO_WORK)/eco.rpt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLACK_MET=$$slack_met ECO_ROUTE=$(ECO_ROUTE) ECO_HALO=$(ECO_HALO) \
	  ECO_SPLIT_LOADS=$(ECO_SPLIT_LOADS) ECO_SPLIT_BUFFER=$(ECO_SPLIT_BUFFER) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_SPAN=$(ECO_CLOCK_SPAN) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER); \
	grep -q "^eco: written" $(ECO_LOG); \
	[ -f $(ECO_RESULTS)/6_1_fill.odb ]; \
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/; \
	$(ORFS_ECO) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-6_final.sdc do-6_report do-gds; \
	$(call eco_compare_wires,$(FLOW_FINAL),$(ECO_FINAL),$(ECO_RESULTS)/eco_nets.txt,$(ECO_WORK)); \
	echo $$hash > $(ECO_WORK)/eco.hash

# the comparison alone, on the databases of the last round
eco-compare-wires:
	@$(call eco_compare_wires,$(FLOW_FINAL),$(ECO_FINAL),$(ECO_RESULTS)/eco_nets.txt,$(ECO_WORK))
