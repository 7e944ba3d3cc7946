include tools/tools.mk

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EARLY_DIR := $(BUILD)/signoff/nosing_cmb.early
BUFFERS ?= 64
FILE_LIST ?= rtl/files.f

RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(FILE_LIST) | grep -v '^ *[-+]')
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/platform.tcl

FORCE:

.PRECIOUS: $(FLOW_DIR)/%.sum $(FLOW_DIR)/%.odb

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch repair detail_place place \
        early check-floorplan check-floorplan-bad picture clean-flow FORCE
all: place

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so a
# checkout that only moves file dates rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# SYNTHESIS
$(SYNTH_DIR)/inputs.sum: FORCE
	$(call stamp,$(FILE_LIST) $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc constraints/electrical.sdc constraints/scan_chains.sdc constraints/crossings.sdc,BUFFERS=$(BUFFERS))

$(SYNTH_DIR)/nosing_cmb.v: $(SYNTH_DIR)/inputs.sum
	$(SYNTH_RUN) $(FILE_LIST) constraints/func.sdc $@.new $(SYNTH_DIR) $(BUFFERS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.new $@

synth: $(SYNTH_DIR)/nosing_cmb.v

# PHYSICAL FLOW
# Each stage reads the database of the stage before it and writes its own.
FLOW_STAGES := floorplan pdn scan_swap global_place scan_stitch repair detail_place
floorplan_FROM := $(SYNTH_DIR)/nosing_cmb.v
pdn_FROM := $(FLOW_DIR)/floorplan.odb
scan_swap_FROM := $(FLOW_DIR)/pdn.odb
global_place_FROM := $(FLOW_DIR)/scan_swap.odb
scan_stitch_FROM := $(FLOW_DIR)/global_place.odb
repair_FROM := $(FLOW_DIR)/scan_stitch.odb
detail_place_FROM := $(FLOW_DIR)/repair.odb

$(FLOW_DIR)/%.sum: FORCE
	$(call stamp,$(FLOW_COMMON) flow/timing.tcl flow/$*.tcl $(SDC_FILES),)

.SECONDEXPANSION:
$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sum $$($$*_FROM)
	$(PNR_RUN) -log $(FLOW_DIR)/$*.log flow/$*.tcl > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }

$(FLOW_STAGES): %: $(FLOW_DIR)/%.odb

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/detail_place.odb
	@test -f $@
place: $(FLOW_DIR)/placed.def

# CHECKS
early: $(FLOW_DIR)/placed.def
	signoff run signoff/nosing_cmb.toml --early $(FLOW_DIR)/placed.def --out $(EARLY_DIR)

check-floorplan: $(FLOW_DIR)/placed.def
	$(VIEWER_RUN) scripts/check_floorplan.tcl

# The check must fail on the placed design with one macro turned and in_valid on the wrong edge,
# and for those reasons.
check-floorplan-bad: $(FLOW_DIR)/placed.def
	FLOORPLAN_CASE=tests/cases/floorplan_turned_macro.tcl $(VIEWER_RUN) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_floorplan_bad.txt 2>&1; test $$? -eq 1
	grep -q "stands in R180, not R0 or MY" $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q "port in_valid is on the south edge, not north" $(FLOW_DIR)/check_floorplan_bad.txt

# PICTURES
PICTURE_RUN ?= $(FLOW_DIR)
picture: $(FLOW_DIR)/placed.def
	PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$(PICTURE_RUN)/placed.png PICTURE_RESOLUTION=0.27 \
	    $(VIEWER_RUN) flow/picture.tcl

clean-flow:
	rm -rf $(FLOW_DIR)
