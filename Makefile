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

# FUNCTION
# The bench runs in Verilator as sign-off builds it; bench32 runs it again at 32 buffers (64-beat
# buffers) from a copy whose only change is the parameter on the dut.
BENCH_DIR := $(BUILD)/bench
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS := -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_RUNS := $(shell sed -n 's/^ *"\(+test=[^"]*\)",*$$/\1/p' design.json | tr ' ' ',')

.PHONY: bench bench32 function signoff-early signoff-function model check

$(BENCH_DIR)/%/sim: $(RTL_FILES) tb/nosing_cmb_tb.sv model/cmb_ref_model.sv tb/macros/*.v
	mkdir -p $(@D)
	if [ $* = b32 ]; then sed 's/^  nosing_cmb dut (/  nosing_cmb #(.BUFFERS(32)) dut (/' tb/nosing_cmb_tb.sv > $(@D)/tb.sv; \
	    grep -q 'BUFFERS(32)' $(@D)/tb.sv; else cp tb/nosing_cmb_tb.sv $(@D)/tb.sv; fi
	verilator --binary --timing -Wno-fatal -j 4 --top-module nosing_cmb_tb -f $(FILE_LIST) \
	    model/cmb_ref_model.sv $(@D)/tb.sv tb/macros/*.v $(BENCH_CELLS) --Mdir $(@D)/obj -o ../sim > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# A run passes when its last line before the simulator's report is BENCH PASS.
define run_bench
	@pass=0; fail=0; for run in $(BENCH_RUNS); do \
	    args=$$(echo "$$run" | tr ',' ' '); \
	    $(BENCH_DIR)/$(1)/sim $$args +period_ns=0.8928 > $(BENCH_DIR)/$(1)/$$run.log 2>&1; \
	    if [ "$$(grep -v "^- " $(BENCH_DIR)/$(1)/$$run.log | tail -n 1)" = "BENCH PASS" ]; \
	    then pass=$$((pass+1)); echo "pass $$run"; else fail=$$((fail+1)); echo "FAIL $$run"; fi; \
	done; echo "$(1): $$pass passed, $$fail failed"; test $$fail -eq 0
endef

bench: $(BENCH_DIR)/b64/sim
	$(call run_bench,b64)

bench32: $(BENCH_DIR)/b32/sim
	$(call run_bench,b32)

# Sign-off's own checks of the sources; each call gets its own out folder.
function:
	signoff run signoff/nosing_cmb.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
include scripts/checks.mk

# PROTOCOL MODELS
# Outside CI: each model is compiled from the model checker's C output and must end with no error.
MODEL_DIR := $(BUILD)/model
MODELS := cmb_messages cmb_pipeline

$(MODEL_DIR)/%.log: model/%.m
	mkdir -p $(@D)
	rumur --threads 4 --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout 600 $(MODEL_DIR)/$* > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	grep -q 'No error found' $@.new
	mv $@.new $@

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))
	@grep -h -A3 'State Space Explored' $^

# CI
# Each step runs even when an earlier one fails, and the last line counts them.
CHECK_STEPS := function place early check-floorplan check-floorplan-bad
CHECK_LOG := $(BUILD)/check

check:
	@mkdir -p $(CHECK_LOG); pass=0; fail=0; for step in $(CHECK_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step > $(CHECK_LOG)/$$step.log 2>&1; \
	    then pass=$$((pass+1)); echo "pass $$step"; tail -n 3 $(CHECK_LOG)/$$step.log; \
	    else fail=$$((fail+1)); echo "FAIL $$step"; tail -n 30 $(CHECK_LOG)/$$step.log; fi; \
	done; echo "$$pass passed, $$fail failed"; test $$fail -eq 0
