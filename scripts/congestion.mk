# CONGESTION MAP
# The router's own global route of the stage before it, with its gcell usage by region and layer.
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
CHECK_DIR ?= $(BUILD)/scripts
CONGESTION_ODB ?= $(FLOW_DIR)/cts_repair.odb
CONGESTION_DIR = $(CHECK_DIR)/congestion
CONGESTION_BAD = $(CONGESTION_DIR)/bad
CONGESTION_REPORT = python3 scripts/congestion_map.py --grid $(1)/grid.txt --routes $(1)/routes.txt \
    --report $(1)/congestion.txt --tsv $(1)/congestion.tsv

.PHONY: congestion-map congestion-map-bad

congestion-map:
	mkdir -p $(CONGESTION_DIR)
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_OUT=$(CONGESTION_DIR) $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/congestion_map.tcl \
	    > $(CONGESTION_DIR)/route.log 2>&1; status=$$?; $(call show,$(CONGESTION_DIR)/route.log); test $$status -eq 0
	$(call CONGESTION_REPORT,$(CONGESTION_DIR)) --png $(CONGESTION_DIR)/congestion.png

# The route of a stage that was never written, a route file cut inside its last net, one that lacks
# its last net and a grid file cut after its first thousand lines must each fail, and for that reason.
congestion-map-bad: congestion-map
	mkdir -p $(CONGESTION_BAD)/cut $(CONGESTION_BAD)/short $(CONGESTION_BAD)/grid
	CONGESTION_ODB=$(FLOW_DIR)/no_stage.odb CONGESTION_OUT=$(CONGESTION_BAD)/missing $(CHECK_RUN) scripts/congestion_map.tcl \
	    > $(CONGESTION_BAD)/missing.log 2>&1; test $$? -eq 1
	grep -q "^FAIL .*no_stage.odb is missing" $(CONGESTION_BAD)/missing.log
	last=$$(grep -n '^($$' $(CONGESTION_DIR)/routes.txt | tail -n 1 | cut -d: -f1); \
	head -n $$((last + 1)) $(CONGESTION_DIR)/routes.txt > $(CONGESTION_BAD)/cut/routes.txt; \
	head -n $$((last - 2)) $(CONGESTION_DIR)/routes.txt > $(CONGESTION_BAD)/short/routes.txt
	head -n 1000 $(CONGESTION_DIR)/grid.txt > $(CONGESTION_BAD)/grid/grid.txt
	ln -sf $(abspath $(CONGESTION_DIR)/routes.txt) $(CONGESTION_BAD)/grid/routes.txt
	for case in cut short; do cp $(CONGESTION_DIR)/grid.txt $(CONGESTION_BAD)/$$case/; done
	for case in cut short grid; do \
	    $(call CONGESTION_REPORT,$(CONGESTION_BAD)/$$case) > $(CONGESTION_BAD)/$$case.log 2>&1; \
	    test $$? -eq 1 || exit 1; \
	done
	grep -q "^FAIL .*routes.txt ends inside net .*, so it was cut short" $(CONGESTION_BAD)/cut.log
	grep -q "^FAIL .*routes.txt has [0-9]* nets in [0-9]* lines, the router wrote" $(CONGESTION_BAD)/short.log
	grep -q "^FAIL .*grid.txt line 1001: 0 values in a row of layer M[2-7], not [0-9]*" $(CONGESTION_BAD)/grid.log
