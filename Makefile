# The flow scripts' platform files
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

BUILD := build
BUFFERS ?= 64

# DESIGNS
# Release 1.5 builds in build/. The wide-payload derivative nosing_cmb_wide (specification,
# Wide-payload derivative) builds in build/wide from its own file list and configuration:
# make WIDE=1 TARGET, or make wide-TARGET, runs any target on it.
WIDE ?=
ifeq ($(WIDE),1)
VARIANT := wide
VARIANT_DIR := $(BUILD)/wide
FILE_LIST := rtl/files_wide.f
DESIGN_FILE := design_wide.json
CONFIG_NAME := nosing_cmb_wide
PAYLOAD_MACRO := fakeram_256x128
INSTANCE_PREFIX := u_core.
KEPT_VIEWS := views/wide
else
VARIANT := base
VARIANT_DIR := $(BUILD)
FILE_LIST ?= rtl/files.f
DESIGN_FILE := design.json
CONFIG_NAME := nosing_cmb
PAYLOAD_MACRO := fakeram_256x64
INSTANCE_PREFIX :=
KEPT_VIEWS := views
endif
# The top module names the netlist, the layout and every view.
DESIGN_TOP := $(shell sed -n 's/^  "top": "\(.*\)",$$/\1/p' $(DESIGN_FILE))
export PAYLOAD_MACRO INSTANCE_PREFIX DESIGN_TOP

SYNTH_DIR := $(VARIANT_DIR)/synth
FLOW_DIR := $(VARIANT_DIR)/flow
VIEWS_DIR := $(VARIANT_DIR)/views
CHECK_DIR := $(VARIANT_DIR)/scripts
SIGNOFF_CONFIG := signoff/$(CONFIG_NAME).toml
SIGNOFF_LIMITS := signoff/$(CONFIG_NAME).limits.toml
EARLY_DIR := $(BUILD)/signoff/$(CONFIG_NAME).early
SIGNOFF_DIR := $(BUILD)/signoff/$(if $(filter wide,$(VARIANT)),wide,full)
FUNCTION_DIR := $(BUILD)/signoff/$(if $(filter wide,$(VARIANT)),wide_function,function)
POWER_SIGNOFF := $(SIGNOFF_DIR)
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export FLOW_DIR NETLIST

wide-%: FORCE
	$(MAKE) --no-print-directory WIDE=1 $*

RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(FILE_LIST) | grep -v '^ *[-+]')
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/platform.tcl

FORCE:

.PRECIOUS: $(FLOW_DIR)/%.sum $(FLOW_DIR)/%.odb

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch spares repair detail_place place decap \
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
	$(call stamp,$(FILE_LIST) $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc constraints/electrical.sdc constraints/scan_chains.sdc constraints/crossings.sdc,BUFFERS=$(BUFFERS) PAYLOAD_MACRO=$(PAYLOAD_MACRO) TOP=$(DESIGN_TOP))

$(NETLIST): $(SYNTH_DIR)/inputs.sum
	$(SYNTH_RUN) $(FILE_LIST) constraints/func.sdc $@.new $(SYNTH_DIR) $(BUFFERS) $(DESIGN_TOP) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.new $@

synth: $(NETLIST)

# PHYSICAL FLOW
# Each stage reads the database of the stage before it and writes its own.
FLOW_STAGES := floorplan pdn scan_swap global_place scan_stitch spares repair detail_place \
               clock_tree cts_repair global_route decap detail_route eco fill final
floorplan_FROM := $(NETLIST)
pdn_FROM := $(FLOW_DIR)/floorplan.odb
scan_swap_FROM := $(FLOW_DIR)/pdn.odb
global_place_FROM := $(FLOW_DIR)/scan_swap.odb
scan_stitch_FROM := $(FLOW_DIR)/global_place.odb
spares_FROM := $(FLOW_DIR)/scan_stitch.odb
repair_FROM := $(FLOW_DIR)/spares.odb
detail_place_FROM := $(FLOW_DIR)/repair.odb
clock_tree_FROM := $(FLOW_DIR)/detail_place.odb
cts_repair_FROM := $(FLOW_DIR)/clock_tree.odb
global_route_FROM := $(FLOW_DIR)/cts_repair.odb
decap_FROM := $(FLOW_DIR)/global_route.odb
detail_route_FROM := $(FLOW_DIR)/decap.odb
eco_FROM := $(FLOW_DIR)/detail_route.odb
fill_FROM := $(FLOW_DIR)/eco.odb
final_FROM := $(FLOW_DIR)/fill.odb
STAGE_SCRIPT = $(or $($(1)_SCRIPT),flow/$(1).tcl)
decap_INPUTS := flow/decap_classes.tcl
detail_place_INPUTS := flow/spare_topup.tcl flow/spare_pack.tcl

$(FLOW_DIR)/%.sum: FORCE
	$(call stamp,$(FLOW_COMMON) flow/timing.tcl flow/clocked.tcl $(call STAGE_SCRIPT,$*) $($*_INPUTS) $(SDC_FILES),PAYLOAD_MACRO=$(PAYLOAD_MACRO) TOP=$(DESIGN_TOP) PREFIX=$(INSTANCE_PREFIX))

.SECONDEXPANSION:
$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sum $$($$*_FROM)
	$(PNR_RUN) -log $(FLOW_DIR)/$*.log $(call STAGE_SCRIPT,$*) > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }

$(FLOW_STAGES): %: $(FLOW_DIR)/%.odb

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/detail_place.odb
	@test -f $@
place: $(FLOW_DIR)/placed.def

# ROUTED VIEWS
# The GDS takes the cells' layouts from the kit. The memory macros have none, so their cells stay
# empty in it.
KIT := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(PAYLOAD_MACRO) fakeram7_256x32 fakeregfile_32x46,$(KIT)/lef/$(macro).lef)
LAYOUT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb
	@test -f $@

$(FLOW_DIR)/layout.lyt: $(KIT)/KLayout/asap7.lyt
	sed 's@<lef-files>.*</lef-files>@$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(abspath $(lef))</lef-files>)@' $< > $@

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/layout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(STREAM_RUN) -rd design_name=$(DESIGN_TOP) -rd in_def=$(abspath $<) \
	    -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" -rd out_file=$(abspath $(@:.gds=.new.gds)) \
	    -rd tech_file=$(abspath $(FLOW_DIR)/layout.lyt) -rd layer_map="" -r $(STREAM_SCRIPT) \
	    > $(FLOW_DIR)/final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/final_gds.log; exit 1; }
	! grep -q '^\[ERROR\]' $(FLOW_DIR)/final_gds.log
	mv $(@:.gds=.new.gds) $@

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.27 $(VIEWER_RUN) flow/picture.tcl

.PHONY: route spare-picture
route: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png

# The spare groups alone, and the decap cells alone, with the macros
$(FLOW_DIR)/spares.png: $(FLOW_DIR)/final.def flow/spare_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_KEEP='spare_*' PICTURE_RESOLUTION=0.27 $(VIEWER_RUN) flow/spare_picture.tcl

$(FLOW_DIR)/decap.png: $(FLOW_DIR)/final.def flow/spare_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_KEEP='decap_*' PICTURE_RESOLUTION=0.27 $(VIEWER_RUN) flow/spare_picture.tcl

spare-picture: $(FLOW_DIR)/spares.png $(FLOW_DIR)/decap.png

# HAND-OFF VIEWS
# Every view is written from the routed database of this checkout into build/views. The LEF
# abstract and the Liberty models are committed under views/ as well, and the sign-off's rebuilt
# check compares the two. The models are written from copies of the mode SDCs without driving
# cells, which a model would count into every arc from a clock pin.
VIEW_MODELS := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
VIEW_FROM := $(FLOW_COMMON) $(FLOW_DIR)/final.def
VIEW_RUN = VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN)

.PHONY: views lane-doc
LANE_DOC := doc/$(if $(filter wide,$(VARIANT)),lane_table_wide,lane_table).rst
LANE_DESIGN := $(if $(filter wide,$(VARIANT)),wide-payload derivative,release 1.5)
# The GDS is read through the klayout module of the Python that comes with it.
PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEW_NAMES = $(PYTHON) scripts/view_names.py --cell $(DESIGN_TOP)

# Every view must name the design's own cell, so that a chip library can hold both designs.
views: $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v .pg.v .spef _func.sdc _shift.sdc) $(VIEW_MODELS)
	$(VIEW_NAMES) $(filter-out %.spef,$^)

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).pg.v $(VIEWS_DIR)/$(DESIGN_TOP).spef &: \
        flow/views.tcl $(VIEW_FROM)
	mkdir -p $(VIEWS_DIR)
	$(VIEW_RUN) -log $(VIEWS_DIR)/views.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/views.log; exit 1; }

# The router's SDC names the slow library for the driving cells, which stops a session at the
# fast corner, so these are written through DEF.
$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: flow/view_sdc.tcl $(SDC_FILES) $(VIEW_FROM)
	mkdir -p $(@D)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$* $(VIEWER_RUN) flow/view_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }
	! grep -q '^source' $@

$(VIEWS_DIR)/sdc/electrical.sdc: constraints/electrical.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc $(VIEWS_DIR)/sdc/electrical.sdc
	sed 's@^source constraints/electrical.sdc$$@source $(VIEWS_DIR)/sdc/electrical.sdc@' $< > $@
	grep -q '^source $(VIEWS_DIR)/sdc/electrical.sdc$$' $@

# The stem is the mode and the corner, as in func_ss.
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: flow/view_model.tcl $$(VIEWS_DIR)/sdc/$$(firstword $$(subst _, ,$$*)).sdc \
        $(SDC_FILES) $(VIEW_FROM)
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	    $(VIEW_RUN) -log $(VIEWS_DIR)/model_$*.log flow/view_model.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/model_$*.log; exit 1; }

# The committed abstract and models of the design, and a bad case: release 1.5's abstract given
# as the derivative's.
.PHONY: view-names view-names-bad
view-names:
	$(VIEW_NAMES) $(KEPT_VIEWS)/$(DESIGN_TOP).lef $(foreach mode,func shift,$(foreach corner,ss ff,$(KEPT_VIEWS)/$(DESIGN_TOP)_$(mode)_$(corner).lib))

view-names-bad:
	PYTHON='$(PYTHON)' tests/cases/view_names_base_lef.sh

# LANE DOCUMENT
# The per-lane table of the documents comes from both corners of make lane-table, which runs
# even when a lane misses, so that the table shows the miss. RUN names the run in runs/.
RUN ?=

lane-doc:
	@test -n "$(RUN)" || { echo "FAIL name the run of the layout, as in make lane-doc RUN=r10"; exit 1; }
	rm -f $(CHECK_DIR)/lane_table/lane_summary_*.csv
	-$(MAKE) --no-print-directory lane-table
	tclsh scripts/lane_doc.tcl $(CHECK_DIR)/lane_table $(RUN) $$(git rev-parse --short HEAD) '$(LANE_DESIGN)' > $(LANE_DOC).new
	mv $(LANE_DOC).new $(LANE_DOC)

# FLOW GATE
# The routed design must have every endpoint constrained, every constraint matched, legal macros,
# connected supplies, every net routed, and no router violation or negative slack that
# signoff/pending does not list.
GATE_SHOW = grep -E '^(FAIL|PASS|pending|macros|router|ss:|ff:)'

.PHONY: ci-flow ci-flow-bad
ci-flow: route
	$(PNR_RUN) -log $(FLOW_DIR)/flow_gate.log \
	    scripts/flow_gate.tcl > /dev/null 2>&1; \
	    status=$$?; $(GATE_SHOW) $(FLOW_DIR)/flow_gate.log; exit $$status

# The bad case takes the wires off one trunk net and adds a constraint on a missing register. A
# second one gives the routed ECO a later hold pass whose route report holds a short.
GATE_DRC_CASE := $(FLOW_DIR)/flow_gate_drc
ci-flow-bad: route
	GATE_CASE=tests/cases/flow_gate_broken.tcl $(PNR_RUN) -log $(FLOW_DIR)/flow_gate_bad.log \
	    scripts/flow_gate.tcl > /dev/null 2>&1; test $$? -eq 1
	grep -q "^FAIL 1 nets are not routed, first core_clk_trunk_net_1" $(FLOW_DIR)/flow_gate_bad.log
	grep -q "^FAIL 1 constraints match nothing" $(FLOW_DIR)/flow_gate_bad.log
	rm -rf $(GATE_DRC_CASE) && mkdir -p $(GATE_DRC_CASE)/reports
	cp $(FLOW_DIR)/reports/eco_drc.rpt $(GATE_DRC_CASE)/reports/
	cp tests/cases/flow_gate_pass_drc.rpt $(GATE_DRC_CASE)/reports/eco_pass2_drc.rpt
	FLOW_DIR=$(GATE_DRC_CASE) GATE_DB=$(FLOW_DIR)/fill.odb $(PNR_RUN) -log $(FLOW_DIR)/flow_gate_drc.log \
	    scripts/flow_gate.tcl > /dev/null 2>&1; test $$? -eq 1
	grep -q "^FAIL router_violations: 1 router DRC violations in .*/eco_pass2_drc.rpt" $(FLOW_DIR)/flow_gate_drc.log

# EQUIVALENCE
# The last netlist of the flow is proved equal to the RTL, with scan held off. The check must run
# in the resolved build folder, not through the build link.
EQUIV_NETLIST = $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/placed.v)
EQUIV_DIR = $(realpath $(VARIANT_DIR))/equivalence
EQUIV_LOG = $(VARIANT_DIR)/equivalence.log

.PHONY: equivalence
equivalence: $(FLOW_DIR)/placed.def
	@test -f $(EQUIV_NETLIST) || { echo "no netlist at $(EQUIV_NETLIST)"; exit 1; }
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR) $(FILE_LIST) $(DESIGN_TOP) > $(EQUIV_LOG) 2>&1; \
	    status=$$?; tail -n 15 $(EQUIV_LOG); exit $$status

# RTL EQUIVALENCE
# The sources of rtl/files.f, with the wide payload off and the fixes of releases 1.10, 1.9 and 1.8
# taken out (in that order), are proved equal to those of release 1.5, so those fixes are the only
# changes since. The check must run in the resolved build folder, not through the build link.
RELEASE_COMMIT := e1b2543
RELEASE_CHANGES := tests/rtl_release_1.10_out.patch tests/rtl_release_1.9_out.patch tests/rtl_release_1.8_out.patch
RTL_EQUIV_LOG := $(BUILD)/rtl_equivalence

.PHONY: rtl-equivalence rtl-equivalence-bad
rtl-equivalence:
	@mkdir -p $(RTL_EQUIV_LOG)
	cat $(RELEASE_CHANGES) > $(RTL_EQUIV_LOG)/release.patch
	$(RTL_EQUIV_RUN) rtl/files.f $(RELEASE_COMMIT) $$(realpath $(RTL_EQUIV_LOG))/release $(RTL_EQUIV_LOG)/release.patch \
	    > $(RTL_EQUIV_LOG)/release.log 2>&1; status=$$?; tail -n 12 $(RTL_EQUIV_LOG)/release.log; exit $$status

# The bad case also sets bit 0 of every payload beat, which the lane FIFOs' write data must show.
rtl-equivalence-bad:
	@mkdir -p $(RTL_EQUIV_LOG)
	cat $(RELEASE_CHANGES) tests/cases/rtl_equivalence_payload_bit.patch > $(RTL_EQUIV_LOG)/payload_bit.patch
	$(RTL_EQUIV_RUN) rtl/files.f $(RELEASE_COMMIT) $$(realpath $(RTL_EQUIV_LOG))/payload_bit \
	    $(RTL_EQUIV_LOG)/payload_bit.patch > $(RTL_EQUIV_LOG)/payload_bit.log 2>&1; \
	    status=$$?; tail -n 12 $(RTL_EQUIV_LOG)/payload_bit.log; test $$status -eq 1
	grep -qF "$(RTL_EQUIV_DIFFERS)" $(RTL_EQUIV_LOG)/payload_bit.log
	grep -q "^forward: differs at u_link.g_lane\[0\].u_lane.u_ram_low.u_macro.wdata_in\[0\]$$" $(RTL_EQUIV_LOG)/payload_bit.log


# CHECKS
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out $(EARLY_DIR)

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
# buffers) from a copy whose only change is the parameter on the dut. CMB_DUT names the design's
# top, as the bench defines of its design file do.
BENCH_DIR := $(VARIANT_DIR)/bench
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS := -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_RUNS := $(shell sed -n 's/^ *"\(+test=[^"]*\)",*$$/\1/p' design.json | tr ' ' ',')

.PHONY: bench bench32 function signoff-early signoff-function model check

BENCH_TB := tb/nosing_cmb_tb.sv
BENCH_MODEL := model/cmb_ref_model.sv
# The testbench's processes compile to one C++ function of about 10 MB, which the compiler took 15
# to 25 minutes to optimize. Unoptimized it builds in under 3 minutes and runs about four times
# slower, which the one-test runs of CI afford. Sign-off builds and times its own bench.
BENCH_OPT := -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

$(BENCH_DIR)/%/sim: $(RTL_FILES) $(BENCH_TB) $(BENCH_MODEL) tb/macros/*.v $(DESIGN_FILE)
	mkdir -p $(@D)
	if [ $* = b32 ]; then sed 's/^  `CMB_DUT dut (/  `CMB_DUT #(.BUFFERS(32)) dut (/' $(BENCH_TB) > $(@D)/tb.sv; \
	    grep -q 'BUFFERS(32)' $(@D)/tb.sv; else cp $(BENCH_TB) $(@D)/tb.sv; fi
	verilator --binary --timing -Wno-fatal -j 4 $(BENCH_OPT) --top-module nosing_cmb_tb +define+CMB_DUT=$(DESIGN_TOP) -f $(FILE_LIST) \
	    $(BENCH_MODEL) $(@D)/tb.sv tb/macros/*.v $(BENCH_CELLS) --Mdir $(@D)/obj -o ../sim > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# A run passes when its last line before the simulator's report is BENCH PASS.
define run_bench
	@pass=0; fail=0; for run in $(BENCH_RUNS); do \
	    args=$$(echo "$$run" | tr ',' ' '); \
	    $(BENCH_DIR)/$(1)/sim $$args > $(BENCH_DIR)/$(1)/$$run.log 2>&1; \
	    if [ "$$(grep -v "^- " $(BENCH_DIR)/$(1)/$$run.log | tail -n 1)" = "BENCH PASS" ]; \
	    then pass=$$((pass+1)); echo "pass $$run"; else fail=$$((fail+1)); echo "FAIL $$run"; fi; \
	done; echo "$(1): $$pass passed, $$fail failed"; test $$fail -eq 0
endef

bench: $(BENCH_DIR)/b64/sim
	$(call run_bench,b64)

bench32: $(BENCH_DIR)/b32/sim
	$(call run_bench,b32)

# The fence phase alone, at 64 and at 32 buffers. Inside the workload run it draws other stimulus.
# Alone at 32 buffers its one-destination case reads 99.800% and misses the floor of 99.9%, a
# listed miss (interface, Batches), so this target is not in CI.
.PHONY: bench-fence-rate
bench-fence-rate: $(BENCH_DIR)/b64/sim $(BENCH_DIR)/b32/sim
	@status=0; for buffers in b64 b32; do \
	    timeout 900 $(BENCH_DIR)/$$buffers/sim +test=fence_rate +period_ns=0.798 > $(BENCH_DIR)/$$buffers/fence_rate.log 2>&1; \
	    grep -h '^FIGURE fence_rate_d[0-9]*_k[0-9]* ' $(BENCH_DIR)/$$buffers/fence_rate.log | sed "s/^/$$buffers /"; \
	    if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$buffers/fence_rate.log | tail -n 1)" = "BENCH PASS" ]; \
	    then echo "pass $$buffers fence_rate"; else echo "FAIL $$buffers fence_rate"; status=1; fi; \
	done; exit $$status

# The rate scope of the link at 64 and 32 buffers (interface, Batches): full rate inside it from
# every start state, and the specification's lowest figures outside it. Not a sign-off run.
.PHONY: bench-rate-scope
bench-rate-scope: $(BENCH_DIR)/b64/sim $(BENCH_DIR)/b32/sim
	@status=0; for buffers in b64 b32; do \
	    timeout 900 $(BENCH_DIR)/$$buffers/sim +test=rate_scope +period_ns=0.798 > $(BENCH_DIR)/$$buffers/rate_scope.log 2>&1; \
	    grep -h '^FIGURE rate_scope_' $(BENCH_DIR)/$$buffers/rate_scope.log | sed "s/^/$$buffers /"; \
	    grep -h 'ERROR rate_scope_' $(BENCH_DIR)/$$buffers/rate_scope.log | sed "s/^/$$buffers /"; \
	    if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$buffers/rate_scope.log | tail -n 1)" = "BENCH PASS" ]; \
	    then echo "pass $$buffers rate_scope"; else echo "FAIL $$buffers rate_scope"; status=1; fi; \
	done; exit $$status

# The grid of fenced traffic behind the interface's rate scope (run r23p): every case inside the
# scope must reach 99.9% from each of three start states. Outside CI, about half an hour at 64
# buffers with ten runs side by side.
RATE_GRID_SETS ?= one,few,many
RATE_GRID_SEEDS ?= 1
RATE_GRID_JOBS ?= 10
.PHONY: rate-grid
rate-grid: $(BENCH_DIR)/b64/sim $(BENCH_DIR)/b32/sim
	$(PYTHON) scripts/rate_grid.py --sim $(BENCH_DIR)/b64/sim --buffers 64 --sets $(RATE_GRID_SETS) \
	    --seeds $(RATE_GRID_SEEDS) --jobs $(RATE_GRID_JOBS) --out $(BENCH_DIR)/b64/rate_grid.csv
	$(PYTHON) scripts/rate_grid.py --sim $(BENCH_DIR)/b32/sim --buffers 32 --sets $(RATE_GRID_SETS) \
	    --seeds $(RATE_GRID_SEEDS) --jobs $(RATE_GRID_JOBS) --out $(BENCH_DIR)/b32/rate_grid.csv

# The bad design never sets the arbiter's dry mode, so no batch leaves before FILL or a fence. With
# 24 or 32 busy destinations every buffer then holds part of a batch, and the link waits for one to
# fill, so a case inside the rate scope must read below 99.9%. Release 1.9's RTL (release 1.10's
# close change taken out) holds the full rate in every case of the run at its seed, so it cannot
# serve here.
RATE_SCOPE_BAD := $(BENCH_DIR)/rate_scope_dry_out
.PHONY: bench-rate-scope-bad
bench-rate-scope-bad: $(RTL_FILES) $(BENCH_TB) $(BENCH_MODEL) tests/rate_scope_bad.patch
	rm -rf $(RATE_SCOPE_BAD) && mkdir -p $(RATE_SCOPE_BAD)/rtl
	cp rtl/cmb_arbiter.v $(RATE_SCOPE_BAD)/rtl/
	patch -s -p1 -d $(RATE_SCOPE_BAD) < tests/rate_scope_bad.patch
	! grep -q 'dry_mode <= (stall' $(RATE_SCOPE_BAD)/rtl/cmb_arbiter.v
	sed 's@^rtl/cmb_arbiter.v$$@$(RATE_SCOPE_BAD)/rtl/cmb_arbiter.v@' $(FILE_LIST) > $(RATE_SCOPE_BAD)/files.f
	grep -q '^$(RATE_SCOPE_BAD)/rtl/cmb_arbiter.v$$' $(RATE_SCOPE_BAD)/files.f
	verilator --binary --timing -Wno-fatal -j 4 $(BENCH_OPT) --top-module nosing_cmb_tb +define+CMB_DUT=$(DESIGN_TOP) -f $(RATE_SCOPE_BAD)/files.f \
	    $(BENCH_MODEL) $(BENCH_TB) tb/macros/*.v $(BENCH_CELLS) --Mdir $(RATE_SCOPE_BAD)/obj -o ../sim > $(RATE_SCOPE_BAD)/build.log 2>&1 \
	    || { tail -20 $(RATE_SCOPE_BAD)/build.log; exit 1; }
	timeout 900 $(RATE_SCOPE_BAD)/sim +test=rate_scope +period_ns=0.798 > $(RATE_SCOPE_BAD)/rate_scope.log 2>&1; \
	    test "$$(grep -v '^- ' $(RATE_SCOPE_BAD)/rate_scope.log | tail -n 1)" != "BENCH PASS"
	grep -h '^FIGURE rate_scope_' $(RATE_SCOPE_BAD)/rate_scope.log
	grep -m 1 'ERROR rate_scope_d[0-9]*_l[0-9to]*_k[0-9]*_[a-z0-9]* is [0-9.]*%, below 99.9%' $(RATE_SCOPE_BAD)/rate_scope.log
	@echo "PASS the rate_scope run misses 99.9% inside the scope with the dry-link close taken out"

# At exactly 0.800 ns five core cycles equal four link cycles, so the latency run meets five
# clock phases only and must fail on its phase sweep (specification, Speed grade).
.PHONY: bench-800
bench-800: $(BENCH_DIR)/b64/sim
	timeout 900 $(BENCH_DIR)/b64/sim +test=latency +period_ns=0.800 > $(BENCH_DIR)/b64/latency_800.log 2>&1; \
	    test "$$(grep -v '^- ' $(BENCH_DIR)/b64/latency_800.log | tail -n 1)" != "BENCH PASS"
	grep -m 1 'latency sweep missed the link phase bin' $(BENCH_DIR)/b64/latency_800.log
	@echo "PASS the latency run fails at 0.800 ns on its phase sweep"

# The close fix of R71 taken out through the RTL equivalence's patch must fail the batching run in
# its new phase, where the close model sees the buffer just opened leave at the pins.
R71_BAD := $(BENCH_DIR)/r71_out
.PHONY: bench-r71-bad
bench-r71-bad: $(RTL_FILES) $(BENCH_TB) $(BENCH_MODEL)
	rm -rf $(R71_BAD) && mkdir -p $(R71_BAD)
	patch -s -p1 -o "$$(realpath $(R71_BAD))/cmb_arbiter.v" rtl/cmb_arbiter.v < tests/rtl_release_1.8_out.patch
	sed 's@^rtl/cmb_arbiter.v$$@$(R71_BAD)/cmb_arbiter.v@' $(FILE_LIST) > $(R71_BAD)/files.f
	grep -q '^$(R71_BAD)/cmb_arbiter.v$$' $(R71_BAD)/files.f
	verilator --binary --timing -Wno-fatal -j 4 $(BENCH_OPT) --top-module nosing_cmb_tb +define+CMB_DUT=$(DESIGN_TOP) -f $(R71_BAD)/files.f \
	    $(BENCH_MODEL) $(BENCH_TB) tb/macros/*.v $(BENCH_CELLS) --Mdir $(R71_BAD)/obj -o ../sim > $(R71_BAD)/build.log 2>&1 \
	    || { tail -20 $(R71_BAD)/build.log; exit 1; }
	timeout 900 $(R71_BAD)/sim +test=batching +period_ns=0.798 > $(R71_BAD)/batching.log 2>&1; \
	    test "$$(grep -v '^- ' $(R71_BAD)/batching.log | tail -n 1)" != "BENCH PASS"
	grep -m 1 'ERROR close model: batch .* at the pins is destination' $(R71_BAD)/batching.log
	@echo "PASS the batching run fails with the close fix taken out"

# With release 1.10's close change taken out through its RTL equivalence patch, fences over few
# busy destinations leave the link idle until a buffer reaches FILL, and the fence_rate run must
# miss its floor of 99.9%.
FENCE_RATE_BAD := $(BENCH_DIR)/fence_rate_out
.PHONY: bench-fence-rate-bad
bench-fence-rate-bad: $(RTL_FILES) $(BENCH_TB) $(BENCH_MODEL)
	rm -rf $(FENCE_RATE_BAD) && mkdir -p $(FENCE_RATE_BAD)/rtl
	cp rtl/cmb_arbiter.v rtl/nosing_cmb.v $(FENCE_RATE_BAD)/rtl/
	patch -s -p1 -d $(FENCE_RATE_BAD) < tests/rtl_release_1.10_out.patch
	! grep -q decode_valid $(FENCE_RATE_BAD)/rtl/cmb_arbiter.v
	sed -e 's@^rtl/cmb_arbiter.v$$@$(FENCE_RATE_BAD)/rtl/cmb_arbiter.v@' \
	    -e 's@^rtl/nosing_cmb.v$$@$(FENCE_RATE_BAD)/rtl/nosing_cmb.v@' $(FILE_LIST) > $(FENCE_RATE_BAD)/files.f
	test $$(grep -c '^$(FENCE_RATE_BAD)/rtl/' $(FENCE_RATE_BAD)/files.f) -eq 2
	verilator --binary --timing -Wno-fatal -j 4 $(BENCH_OPT) --top-module nosing_cmb_tb +define+CMB_DUT=$(DESIGN_TOP) -f $(FENCE_RATE_BAD)/files.f \
	    $(BENCH_MODEL) $(BENCH_TB) tb/macros/*.v $(BENCH_CELLS) --Mdir $(FENCE_RATE_BAD)/obj -o ../sim > $(FENCE_RATE_BAD)/build.log 2>&1 \
	    || { tail -20 $(FENCE_RATE_BAD)/build.log; exit 1; }
	timeout 900 $(FENCE_RATE_BAD)/sim +test=fence_rate +period_ns=0.798 > $(FENCE_RATE_BAD)/fence_rate.log 2>&1; \
	    test "$$(grep -v '^- ' $(FENCE_RATE_BAD)/fence_rate.log | tail -n 1)" != "BENCH PASS"
	grep -m 1 'ERROR fence_rate_d[0-9]*_k[0-9]* is [0-9.]*%, below 99.9%' $(FENCE_RATE_BAD)/fence_rate.log
	@echo "PASS the fence_rate run misses its floor with release 1.10's close change taken out"

# LINK SIDE UNIT BENCH
# The link side runs alone with the FIFO macro model, where the bench can force its internal
# registers. The bad cases build it from release 1.8's link side, in which every region took the
# link reset through a flop of its own, with one of those flops taking the assertion an edge late.
LINK_SIDE_DIR := $(BENCH_DIR)/link_side
LINK_SIDE_TB := tb/units/cmb_link_side_tb.sv
LINK_SIDE_MENDED := cmb_lane.v cmb_link_pacing.v cmb_fifo_read.v cmb_held_sync.v cmb_credit.v cmb_link_side.v
LINK_SIDE_KEPT := cmb_sync.v cmb_reset_sync.v cmb_clock_gate.v cmb_clock_invert.v cmb_fifo_ram.v cmb_fifo_write.v
LINK_SIDE_RTL := $(addprefix rtl/,$(LINK_SIDE_KEPT) $(LINK_SIDE_MENDED))
LINK_SIDE_PATCH := tests/cases/link_reset_registers_out.patch

.PHONY: bench-link-side bench-link-side-bad

$(LINK_SIDE_DIR)/sim: $(LINK_SIDE_RTL) $(LINK_SIDE_TB) tb/macros/*.v
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j 4 --top-module cmb_link_side_tb $(LINK_SIDE_RTL) \
	    $(LINK_SIDE_TB) tb/macros/*.v $(BENCH_CELLS) --Mdir $(@D)/obj -o ../sim > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

bench-link-side: $(LINK_SIDE_DIR)/sim
	timeout 300 $(LINK_SIDE_DIR)/sim > $(LINK_SIDE_DIR)/run.log 2>&1; \
	    if [ "$$(grep -v '^- ' $(LINK_SIDE_DIR)/run.log | tail -n 1)" != "BENCH PASS" ]; \
	    then tail -20 $(LINK_SIDE_DIR)/run.log; exit 1; fi
	@echo "PASS the link side unit bench"

# Arguments: build folder, register taken late, message the run must fail with.
define link_side_bad
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(addprefix rtl/,$(LINK_SIDE_MENDED)) $(1)/rtl/
	patch -s -p1 -d $(1) < $(LINK_SIDE_PATCH)
	grep -q 'link_reset <= !link_rst_n' $(1)/rtl/cmb_link_pacing.v
	verilator --binary --timing -Wno-fatal -j 4 --top-module cmb_link_side_tb '+define+CMB_LINK_RESET_REGISTER=$(2)' \
	    $(addprefix rtl/,$(LINK_SIDE_KEPT)) $(addprefix $(1)/rtl/,$(LINK_SIDE_MENDED)) \
	    $(LINK_SIDE_TB) tb/macros/*.v $(BENCH_CELLS) --Mdir $(1)/obj -o ../sim > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
	timeout 300 $(1)/sim > $(1)/run.log 2>&1; \
	    test "$$(grep -v '^- ' $(1)/run.log | tail -n 1)" != "BENCH PASS"
	grep -m 1 '$(3)' $(1)/run.log
endef

LINK_SIDE_PACING_MISS := u_pacing.link_reset an edge late: sent count [0-9]*, [0-9]* beats at the pins of lane
LINK_SIDE_LANE_MISS := u_lane.link_reset an edge late: lanes apart in [0-9]* link cycles

bench-link-side-bad: $(LINK_SIDE_RTL) $(LINK_SIDE_TB) $(LINK_SIDE_PATCH)
	$(call link_side_bad,$(BENCH_DIR)/link_side_pacing_late,u_pacing.link_reset,$(LINK_SIDE_PACING_MISS))
	$(call link_side_bad,$(BENCH_DIR)/link_side_lane_late,g_lane[0].u_lane.link_reset,$(LINK_SIDE_LANE_MISS))
	@echo "PASS the link side unit bench fails with the pacing's or lane 0's reset flop an edge late"

# Sign-off's own checks of the sources; each call gets its own out folder.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(FUNCTION_DIR)
include scripts/checks.mk
include scripts/congestion.mk
include scripts/spare.mk

# DECAP CELLS
# The committed table of the decap cells' capacitance and leakage is simulated again from the kit's
# netlists and models, and must come out the same. The bad case asks for a cell the kit lacks.
DECAP_DIR := $(BUILD)/decap
DECAP_CELLS := DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10

.PHONY: decap-cells decap-cells-bad
decap-cells:
	mkdir -p $(DECAP_DIR)
	python3 scripts/decap_cells.py $(DECAP_CELLS) --vt R L --build $(DECAP_DIR) --tsv $(DECAP_DIR)/decap_cells.tsv \
	    --rst $(DECAP_DIR)/decap_cells.rst > $(DECAP_DIR)/decap_cells.log 2>&1 || { tail -20 $(DECAP_DIR)/decap_cells.log; exit 1; }
	diff doc/generated/decap_cells.tsv $(DECAP_DIR)/decap_cells.tsv
	@echo "PASS decap cells as in doc/generated/decap_cells.tsv"

decap-cells-bad:
	tests/cases/decap_cells_bad.sh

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

# FORMAL PROOFS
# Each job in formal/ runs in its own folder and passes only when the solver ends in PASS. A job
# names its files relative to formal/, so the solver starts there.
FORMAL_DIR := $(abspath $(BUILD))/formal
FORMAL_JOBS := $(basename $(notdir $(wildcard formal/*.sby)))

.PHONY: formal formal-bad
formal:
	@test -n "$(FORMAL_JOBS)" || { echo "no proofs in formal/"; exit 1; }
	@mkdir -p $(FORMAL_DIR); pass=0; fail=0; for job in $(FORMAL_JOBS); do \
	    if (cd formal && timeout 900 sby -f -d $(FORMAL_DIR)/$$job $$job.sby) > $(FORMAL_DIR)/$$job.log 2>&1 \
	        && grep -q "DONE (PASS" $(FORMAL_DIR)/$$job.log; \
	    then pass=$$((pass+1)); echo "pass $$job"; else fail=$$((fail+1)); echo "FAIL $$job"; tail -n 5 $(FORMAL_DIR)/$$job.log; fi; \
	done; echo "formal: $$pass passed, $$fail failed"; test $$fail -eq 0

# The write queue proof must fail with the payload limit of the mirror loosened by one, and at the
# high-water assertion of a payload queue in a bank end. The flag proof must fail with the length
# flag taken as the OR of the bits, at the length count's assertion.
formal-bad:
	mkdir -p $(FORMAL_DIR)/or_flag
	patch -s -o $(FORMAL_DIR)/or_flag/cmb_config.v rtl/cmb_config.v tests/cases/formal_flag_or.patch
	(cd formal && timeout 900 sby -f -d $(FORMAL_DIR)/error_flags_or_flag error_flags.sby or_flag) \
	    > $(FORMAL_DIR)/error_flags_or_flag.log 2>&1; test $$? -eq 2
	grep -q "DONE (FAIL" $(FORMAL_DIR)/error_flags_or_flag.log
	grep "failed assertion" $(FORMAL_DIR)/error_flags_or_flag.log | grep -q "error_flags.sv:19"
	mkdir -p $(FORMAL_DIR)/loose
	patch -s -o $(FORMAL_DIR)/loose/cmb_queue_mirror.v rtl/cmb_queue_mirror.v tests/cases/formal_loose_limit.patch
	(cd formal && timeout 900 sby -f -d $(FORMAL_DIR)/write_queues_loose write_queues.sby loose) \
	    > $(FORMAL_DIR)/write_queues_loose.log 2>&1; test $$? -eq 2
	grep -q "DONE (FAIL" $(FORMAL_DIR)/write_queues_loose.log
	grep "failed assertion" $(FORMAL_DIR)/write_queues_loose.log \
	    | grep -q "u_\(west\|east\)__g_bank_[0-7]__u_queue__assert_cmb_write_queue_v"

# SIGN-OFF
# The whole sign-off of the routed design and its views, then the project's own checks and the power
# breakdown on it. All run even when one fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv
# from the run.
SIGNOFF_FLAGS ?=

.PHONY: signoff
# make signoff signs off both designs, one after the other; make signoff-one the design chosen by WIDE.
.PHONY: signoff-one
signoff:
	status=0; $(MAKE) --no-print-directory signoff-one || status=1; \
	    $(MAKE) --no-print-directory WIDE=1 signoff-one || status=1; exit $$status

signoff-one: route views
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	    $(MAKE) -k --no-print-directory checks power-breakdown power-breakdown-bad decap-power decap-power-bad \
	    || status=1; exit $$status

# CI
# Each step runs even when an earlier one fails, and the last line counts them. The checks of the
# sources and those of each design's layout run side by side. The batching run with the close fix
# taken out and the link side's unit bench with its bad case end the derivative's stream, and the
# fence_rate run with release 1.10's close change taken out ends release 1.5's: at the end of the
# sources' stream the batching run took CI from about 22 to 28 minutes, and at the end of the
# derivative's the fence_rate run took it from about 25 to 28.
SOURCE_STEPS := function wide-function rtl-equivalence rtl-equivalence-bad formal formal-bad decap-cells \
                decap-cells-bad bench-800 view-names wide-view-names view-names-bad
LAYOUT_STEPS := place early check-floorplan check-floorplan-bad ci-flow ci-flow-bad equivalence checks checks-bad \
                congestion-map-bad
BASE_STEPS := $(LAYOUT_STEPS) bench-fence-rate-bad
WIDE_STEPS := $(addprefix wide-,$(LAYOUT_STEPS)) bench-r71-bad bench-link-side bench-link-side-bad
CHECK_LOG := $(BUILD)/check

.PHONY: check check-steps
check:
	@mkdir -p $(CHECK_LOG)
	@$(MAKE) --no-print-directory check-steps STEPS="$(SOURCE_STEPS)" > $(CHECK_LOG)/sources.txt 2>&1 & sources=$$!; \
	    $(MAKE) --no-print-directory check-steps STEPS="$(WIDE_STEPS)" > $(CHECK_LOG)/wide.txt 2>&1 & wide=$$!; \
	    $(MAKE) --no-print-directory check-steps STEPS="$(BASE_STEPS)" > $(CHECK_LOG)/layouts.txt 2>&1; layouts=$$?; \
	    wait $$sources; sources=$$?; wait $$wide; wide=$$?; \
	    cat $(CHECK_LOG)/sources.txt $(CHECK_LOG)/layouts.txt $(CHECK_LOG)/wide.txt; \
	    test $$sources -eq 0 -a $$layouts -eq 0 -a $$wide -eq 0

check-steps:
	@pass=0; fail=0; for step in $(STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) -k --no-print-directory $$step > $(CHECK_LOG)/$$step.log 2>&1; \
	    then pass=$$((pass+1)); echo "pass $$step"; tail -n 3 $(CHECK_LOG)/$$step.log; \
	    else fail=$$((fail+1)); echo "FAIL $$step"; tail -n 30 $(CHECK_LOG)/$$step.log; fi; \
	done; echo "$$pass passed, $$fail failed"; test $$fail -eq 0
