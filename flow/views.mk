# ============================================================================
# views.mk : hand-off views of the routed revision
# ============================================================================

VIEWS_DIR     = build/views/$(FLOW_VARIANT)
VIEWS_EXTRACT = build/signoff/views_$(FLOW_VARIANT)

# The ECO stage's database by default; VIEWS_LAYOUT=$(FLOW_VARIANT) takes
# the flow's routed database where the revision has no ECO database
VIEWS_LAYOUT  ?= $(ECO_LAST)
VIEWS_RESULTS  = build/flow/$(VIEWS_LAYOUT)/results/asap7/cacique_sync/$(VIEWS_LAYOUT)

# corner name in sign-off, ORFS corner, its Liberty list
VIEWS_CORNERS = SS:slow:WC FF:fast:BC TT:typ:TC

.PHONY: views

# GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and
# the SDC of both modes, from the routed database. Each Liberty model
# is written in a session of its own, with that corner alone loaded.
views: $(if $(filter $(FLOW_VARIANT),$(VIEWS_LAYOUT)),final,$(ECO_LAST_TARGET))
	@set -e; rm -rf $(VIEWS_DIR); mkdir -p $(VIEWS_DIR); \
	signoff run $(ECO_CONFIG) -D layout=$(VIEWS_LAYOUT) --only parasitics -j 8 --out $(VIEWS_EXTRACT); \
	for entry in $(VIEWS_CORNERS); do \
	  IFS=: read corner orfs kit <<< "$$entry"; \
	  upper=$$(echo $$orfs | tr a-z A-Z); \
	  lef=""; [ $$corner = TT ] && lef=$(CURDIR)/$(VIEWS_DIR)/cacique_sync.lef; \
	  $(ORFS_ECO) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/views/write_views.tcl \
	    RUN_LOG_NAME_STEM=8_views_$$corner CORNERS=$$orfs \
	    "$${upper}_LIB_FILES=\$$($${kit}_NLDM_LIB_FILES) \$$(ADDITIONAL_LIBS)" \
	    VIEW_ODB=$(CURDIR)/$(VIEWS_RESULTS)/6_final.odb VIEW_SPEF=$(CURDIR)/$(VIEWS_EXTRACT)/parasitics/$$corner.spef \
	    VIEW_CORNER=$$corner VIEW_LIB=$(CURDIR)/$(VIEWS_DIR)/cacique_sync_$$corner.lib VIEW_LEF=$$lef; \
	  [ -s $(VIEWS_DIR)/cacique_sync_$$corner.lib ] || { echo "views: no Liberty model at $$corner"; exit 1; }; \
	  cp $(VIEWS_EXTRACT)/parasitics/$$corner.spef $(VIEWS_DIR)/cacique_sync_$$corner.spef; \
	done; \
	[ -s $(VIEWS_DIR)/cacique_sync.lef ] || { echo "views: no abstract LEF"; exit 1; }; \
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/cacique_sync.gds; \
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/cacique_sync.v; \
	for mode in func shift; do \
	  $(ORFS_ECO) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/views/write_sdc.tcl \
	    RUN_LOG_NAME_STEM=8_views_sdc_$$mode CORNERS=slow \
	    VIEW_ODB=$(CURDIR)/$(VIEWS_RESULTS)/6_final.odb VIEW_SPEF=$(CURDIR)/$(VIEWS_EXTRACT)/parasitics/SS.spef \
	    VIEW_MODE=$$mode VIEW_SDC=$(CURDIR)/$(VIEWS_DIR)/cacique_sync_$$mode.sdc; \
	  [ -s $(VIEWS_DIR)/cacique_sync_$$mode.sdc ] || { echo "views: no $$mode constraints"; exit 1; }; \
	done; \
	ls $(VIEWS_DIR)

# The views read back by OpenSTA, yosys and KLayout, and the Liberty
# model's port arcs set against the revision's sign-off run
PYTHON_EXE   ?= /opt/eda/bin/python3
VIEWS_SIGNOFF = build/signoff/$(if $(filter final,$(FLOW_VARIANT)),full_final,full)/timing/func

.PHONY: views-check

views-check:
	@rm -rf $(VIEWS_DIR)/readback; mkdir -p $(VIEWS_DIR)/readback
	$(PYTHON_EXE) scripts/read_views.py $(VIEWS_DIR) $(VIEWS_DIR)/readback > $(VIEWS_DIR)/readback.txt 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/readback.txt; exit 1; }
	$(PYTHON) scripts/liberty_arcs.py $(VIEWS_DIR) $(VIEWS_SIGNOFF) > $(VIEWS_DIR)/liberty_arcs.txt
	@tail -1 $(VIEWS_DIR)/readback.txt; cat $(VIEWS_DIR)/liberty_arcs.txt
