# PROJECT CHECKS
# Each folder can be given on the command line, so that the checks run on a second layout beside
# the base one.
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
SYNTH_DIR ?= $(BUILD)/synth
FILE_LIST ?= rtl/files.f
DESIGN_TOP ?= nosing_cmb
VIEWS_DIR ?= $(BUILD)/views
CHECK_DIR ?= $(BUILD)/scripts
CHECK_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/final.def) $(FLOW_DIR)/placed.def)
CHECK_SPEF ?= $(wildcard $(FLOW_DIR)/final.spef)
CHECK_TIMEOUT := timeout 1800
CELL_MODELS := $(CHECK_DIR)/cells/cells.f
SIM_ENV = SIM_RUN='$(SIM_RUN)' SIM_NETLIST='$(SIM_NETLIST)' CELL_MODELS=$(CELL_MODELS) FILE_LIST=$(FILE_LIST)

# Tool messages stay in the log, and the check's own lines are shown.
show = grep -v -E '$(CHECK_TOOL_LINES)|^(  |$$)' $(1)

.PHONY: checks checks-bad xcheck xcheck-bad scan-shift scan-shift-bad clock-report clock-report-bad \
        lane-table lane-table-bad cell-mix cell-mix-bad liberty-check liberty-check-bad hold-classes \
        hold-classes-bad spare-reach spare-reach-bad scan-enable-window scan-enable-window-bad

checks: xcheck scan-shift clock-report lane-table cell-mix liberty-check hold-classes spare-reach spare-trial \
        scan-enable-window
checks-bad: xcheck-bad scan-shift-bad clock-report-bad lane-table-bad cell-mix-bad liberty-check-bad hold-classes-bad \
            spare-reach-bad spare-trial-bad scan-enable-window-bad

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells have the same function, so renamed
# copies stand in for them, less the UDPs that the RVT files already define.
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
             $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

$(CELL_MODELS): $(KIT_MODELS)
	mkdir -p $(@D)
	: > $@.new
	for model in $(KIT_MODELS); do \
	    echo "-v $$model" >> $@.new; \
	    for vt in L SL; do \
	        copy=$(@D)/$$(basename $$model .v)_$$vt.v; \
	        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	        echo "-v $$copy" >> $@.new; \
	    done; \
	done
	mv $@.new $@

# RESET
# Each -bad target passes only when its check fails on the broken input, and for that reason.
xcheck: $(CELL_MODELS) $(SYNTH_DIR)/$(DESIGN_TOP).v
	$(SIM_ENV) $(CHECK_TIMEOUT) scripts/reset_xcheck -o $(CHECK_DIR)/reset_xcheck
	$(SIM_ENV) $(CHECK_TIMEOUT) scripts/reset_xcheck -o $(CHECK_DIR)/reset_xcheck_synth $(SYNTH_DIR)/$(DESIGN_TOP).v

# The ingress port valid flop loses its reset, so in_ready is unknown after reset.
xcheck-bad: $(CELL_MODELS)
	$(SIM_ENV) $(CHECK_TIMEOUT) scripts/reset_xcheck -p tests/cases/reset_xcheck_port_valid.patch \
	    -o $(CHECK_DIR)/reset_xcheck_bad > $(CHECK_DIR)/reset_xcheck_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL .* in_ready is x" $(CHECK_DIR)/reset_xcheck_bad.log

# SCAN
scan-shift: $(CELL_MODELS) $(CHECK_DEF)
	$(SIM_ENV) SCAN_DEF=$(CHECK_DEF) SCAN_WORK=$(CHECK_DIR)/scan_shift $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/scan_shift.tcl \
	    > $(CHECK_DIR)/scan_shift.log 2>&1; status=$$?; $(call show,$(CHECK_DIR)/scan_shift.log); exit $$status

# Chain 5 is cut halfway, so nothing of the pattern reaches scan_out[5].
scan-shift-bad: $(CELL_MODELS) $(CHECK_DEF)
	$(SIM_ENV) SCAN_DEF=$(CHECK_DEF) SCAN_CASE=tests/cases/scan_cut_chain.tcl SCAN_WORK=$(CHECK_DIR)/scan_shift_bad \
	    $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/scan_shift.tcl > $(CHECK_DIR)/scan_shift_bad.log 2>&1; test $$? -eq 1
	grep -q "FAIL chain 5 does not lead back to scan_in" $(CHECK_DIR)/scan_shift_bad.log
	grep -q "^chain 5: 500 flops, 0 of 256 bits intact" $(CHECK_DIR)/scan_shift_bad.log

# CLOCK TREES
clock-report: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	CLOCK_DEF=$(CHECK_DEF) CLOCK_SPEF=$(CHECK_SPEF) $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/clock_report.tcl \
	    > $(CHECK_DIR)/clock_report.log 2>&1; status=$$?; $(call show,$(CHECK_DIR)/clock_report.log); exit $$status

clock-report-bad: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	CLOCK_DEF=$(CHECK_DEF) CLOCK_SPEF=$(CHECK_SPEF) CLOCK_CASE=tests/cases/clock_tight_skew.tcl \
	    $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/clock_report.tcl > $(CHECK_DIR)/clock_report_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL core_clk skew" $(CHECK_DIR)/clock_report_bad.log

# LANE TABLE
# Both corners run even when the first misses, so that both tables are written.
lane-table: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	status=0; for corner in ss ff; do \
	    LANE_DEF=$(CHECK_DEF) LANE_SPEF=$(CHECK_SPEF) LANE_CORNER=$$corner LANE_OUT=$(CHECK_DIR)/lane_table \
	        $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/lane_table.tcl > $(CHECK_DIR)/lane_table_$$corner.log 2>&1 || status=1; \
	    $(call show,$(CHECK_DIR)/lane_table_$$corner.log); \
	done; exit $$status

lane-table-bad: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	LANE_DEF=$(CHECK_DEF) LANE_SPEF=$(CHECK_SPEF) LANE_CASE=tests/cases/lane_tight_relation.tcl \
	    LANE_OUT=$(CHECK_DIR)/lane_table_bad $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/lane_table.tcl \
	    > $(CHECK_DIR)/lane_table_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL ss .*: offset" $(CHECK_DIR)/lane_table_bad.log

# CELL MIX
cell-mix: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	CELL_DEF=$(CHECK_DEF) $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/cell_mix.tcl \
	    > $(CHECK_DIR)/cell_mix.log 2>&1; status=$$?; $(call show,$(CHECK_DIR)/cell_mix.log); exit $$status

cell-mix-bad: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	CELL_DEF=$(CHECK_DEF) CELL_CASE=tests/cases/cell_mix_tight_slvt.tcl $(CHECK_TIMEOUT) $(CHECK_RUN) \
	    scripts/cell_mix.tcl > $(CHECK_DIR)/cell_mix_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL SLVT share" $(CHECK_DIR)/cell_mix_bad.log

# SPARE CELLS
SPARE_ENV = SPARE_DEF=$(CHECK_DEF) SPARE_SPEF=$(CHECK_SPEF) SPARE_LIST=$(FLOW_DIR)/reports/spares.txt

spare-reach: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	$(SPARE_ENV) $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/spare_reach.tcl \
	    > $(CHECK_DIR)/spare_reach.log 2>&1; status=$$?; $(call show,$(CHECK_DIR)/spare_reach.log); exit $$status

# Every XOR2 spare is taken out and one NAND2 spare resized. Then, with 80 ps more setup
# uncertainty on core_clk, the tightest registers lose their own reach and no other rule fails.
spare-reach-bad: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	$(SPARE_ENV) SPARE_CASE=tests/cases/spare_reach_removed.tcl $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/spare_reach.tcl \
	    > $(CHECK_DIR)/spare_reach_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL .* registers lie farther than 20.0 um from a XOR2 spare" $(CHECK_DIR)/spare_reach_bad.log
	grep -q "^FAIL spare .*_nand2_.* is NAND2x2_ASAP7_75t_L, not NAND2x1_ASAP7_75t_L as made" $(CHECK_DIR)/spare_reach_bad.log
	grep -q "^FAIL .* spares were made and .* stand in the layout" $(CHECK_DIR)/spare_reach_bad.log
	$(SPARE_ENV) SPARE_CASE=tests/cases/spare_reach_margin.tcl $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/spare_reach.tcl \
	    > $(CHECK_DIR)/spare_reach_margin_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL .*% of the registers keep less than 73.7 ps at SS, over the 5.0%" $(CHECK_DIR)/spare_reach_margin_bad.log
	! grep -q "^FAIL .* lie farther than 20.0 um" $(CHECK_DIR)/spare_reach_margin_bad.log

# SCAN ENABLE AT THE PINS
# The tester's window for scan_en, timed from the clock pins at both corners.
WINDOW_ENV = WINDOW_DEF=$(CHECK_DEF) WINDOW_SPEF=$(CHECK_SPEF)

scan-enable-window: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	status=0; for corner in ss ff; do \
	    $(WINDOW_ENV) WINDOW_CORNER=$$corner $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/scan_enable_window.tcl \
	        > $(CHECK_DIR)/scan_enable_window_$$corner.log 2>&1 || status=1; \
	    $(call show,$(CHECK_DIR)/scan_enable_window_$$corner.log); \
	done; exit $$status

# The window opens at the clock edge, before the clock reaches the registers.
scan-enable-window-bad: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	$(WINDOW_ENV) WINDOW_CORNER=ff WINDOW_CASE=tests/cases/scan_enable_early.tcl $(CHECK_TIMEOUT) $(CHECK_RUN) \
	    scripts/scan_enable_window.tcl > $(CHECK_DIR)/scan_enable_window_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL ff hold from scan_en misses by .* window 0.00 to 3.00 ns" $(CHECK_DIR)/scan_enable_window_bad.log

# LIBERTY MODELS
# Each model stands in a wrapper and is timed against the block's own port timing in its mode
# and at its corner, from the same SDC copy that the model was written with.
LIBERTY_DIR := $(CHECK_DIR)/liberty
LIBERTY_MODELS := func_ss func_ff shift_ss shift_ff
LIBERTY_ENV = LIBERTY_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef LIBERTY_ELECTRICAL=$(VIEWS_DIR)/sdc/electrical.sdc \
              LIBERTY_WORK=$(LIBERTY_DIR) LIBERTY_CELL=$(DESIGN_TOP)

# The stem is the mode and the corner, as in func_ss.
$(LIBERTY_DIR)/ports_%.csv: scripts/port_timing.tcl $$(VIEWS_DIR)/sdc/$$(firstword $$(subst _, ,$$*)).sdc $(CHECK_DEF)
	mkdir -p $(@D)
	PORT_DEF=$(CHECK_DEF) PORT_SPEF=$(CHECK_SPEF) PORT_SDC=$(VIEWS_DIR)/sdc/$(firstword $(subst _, ,$*)).sdc \
	    PORT_CORNER=$(lastword $(subst _, ,$*)) PORT_OUT=$@.new $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/port_timing.tcl \
	    > $(LIBERTY_DIR)/ports_$*.log 2>&1 || { $(call show,$(LIBERTY_DIR)/ports_$*.log) | tail -20; exit 1; }
	mv $@.new $@

liberty-check: $(foreach model,$(LIBERTY_MODELS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(model).lib $(LIBERTY_DIR)/ports_$(model).csv) \
               $(VIEWS_DIR)/$(DESIGN_TOP).lef
	status=0; for model in $(LIBERTY_MODELS); do \
	    $(LIBERTY_ENV) LIBERTY_MODEL=$(VIEWS_DIR)/$(DESIGN_TOP)_$$model.lib LIBERTY_PORTS=$(LIBERTY_DIR)/ports_$$model.csv \
	        $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/liberty_check.tcl > $(LIBERTY_DIR)/liberty_$$model.log 2>&1 || status=1; \
	    $(call show,$(LIBERTY_DIR)/liberty_$$model.log); \
	done; exit $$status

# The rise arc to ftx_data2[17] is 20 ps early in a copy of the SS model, which the block does
# not show.
liberty-check-bad: $(VIEWS_DIR)/$(DESIGN_TOP)_func_ss.lib $(LIBERTY_DIR)/ports_func_ss.csv $(VIEWS_DIR)/$(DESIGN_TOP).lef
	$(LIBERTY_ENV) LIBERTY_MODEL=$(VIEWS_DIR)/$(DESIGN_TOP)_func_ss.lib LIBERTY_PORTS=$(LIBERTY_DIR)/ports_func_ss.csv \
	    LIBERTY_CASE=tests/cases/liberty_early_arc.tcl $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/liberty_check.tcl \
	    > $(LIBERTY_DIR)/liberty_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL func_ss ftx_data2\[17\] late_rise: model" $(LIBERTY_DIR)/liberty_bad.log

# HOLD BUFFERS
# Each hold buffer of the repair stages is traced to its endpoints and classed. RUN names the run
# in the table's caption.
RUN ?=
HOLD_ENV = FLOW_DIR=$(FLOW_DIR) CHECK_RUN='$(CHECK_RUN)'

hold-classes: $(FLOW_DIR)/final.def
	mkdir -p $(CHECK_DIR)
	$(HOLD_ENV) HOLD_RUN='$(RUN)' HOLD_OUT=$(CHECK_DIR)/hold_classes $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/hold_classes.tcl \
	    > $(CHECK_DIR)/hold_classes.log 2>&1; status=$$?; $(call show,$(CHECK_DIR)/hold_classes.log); exit $$status

# Line 10 of a copy of the routed ECO's first report stops after the slack, and budgets of 100
# and 50 buffers must fail.
hold-classes-bad: $(FLOW_DIR)/final.def
	mkdir -p $(CHECK_DIR)
	$(HOLD_ENV) HOLD_CASE=tests/cases/hold_cut_report.tcl HOLD_OUT=$(CHECK_DIR)/hold_classes_bad \
	    $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/hold_classes.tcl > $(CHECK_DIR)/hold_classes_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL .*/eco_hold_endpoints.txt line 10 cannot be parsed" $(CHECK_DIR)/hold_classes_bad.log
	$(HOLD_ENV) HOLD_CASE=tests/cases/hold_tight_budget.tcl HOLD_OUT=$(CHECK_DIR)/hold_classes_budget \
	    $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/hold_classes.tcl > $(CHECK_DIR)/hold_classes_budget.log 2>&1; test $$? -eq 1
	grep -q "^FAIL .* hold buffers are over the budget of 100" $(CHECK_DIR)/hold_classes_budget.log

# POWER BREAKDOWN
# The sign-off's power table of a whole run, by group. It needs that run's folder, so it runs
# after the sign-off and not in CI. POWER_RUN names the run in the table's caption.
POWER_SIGNOFF ?= $(BUILD)/signoff/full
POWER_NETLIST ?= $(FLOW_DIR)/final.v
POWER_RUN ?= $(shell git rev-parse --short HEAD)
POWER_DIR := $(CHECK_DIR)/power
POWER_BAD := $(POWER_DIR)/bad
POWER_ARGS = --netlist $(POWER_NETLIST) --limits $(SIGNOFF_LIMITS) --prefix '$(INSTANCE_PREFIX)'

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) $(POWER_ARGS) --run $(POWER_RUN) \
	    --tsv $(POWER_DIR)/power_breakdown.tsv --rst $(POWER_DIR)/power_breakdown.rst \
	    > $(POWER_DIR)/power_breakdown.log 2>&1; status=$$?; cat $(POWER_DIR)/power_breakdown.log; exit $$status

# One copy of the table has a total of nan, and another lacks its largest row, a lane FIFO macro.
power-breakdown-bad:
	mkdir -p $(POWER_BAD)
	python3 tests/cases/power_bad_table.py $(POWER_SIGNOFF) $(POWER_BAD)
	for case in nan_row short_table; do \
	    python3 scripts/power_breakdown.py --signoff $(POWER_BAD)/$$case $(POWER_ARGS) --run $$case \
	        --tsv $(POWER_BAD)/$$case.tsv --rst $(POWER_BAD)/$$case.rst > $(POWER_BAD)/$$case.log 2>&1; \
	    test $$? -eq 1 || exit 1; \
	done
	grep -q "^FAIL .* line [0-9]*: total_w 'nan' is not a finite number" $(POWER_BAD)/nan_row.log
	grep -q "^FAIL groups 1 to 9 sum to .* mW, report.json's power_mw is" $(POWER_BAD)/short_table.log

# PATH CLASSES
# The worst core_clk path of each class at SS, a report for the plan: at placement by default,
# or on the routed design with its extracted wires (make path-classes CLASS_STAGE=final).
CLASS_STAGE ?= detail_place

.PHONY: path-classes
path-classes: $(FLOW_DIR)/$(CLASS_STAGE).odb
	mkdir -p $(CHECK_DIR)
	CLASS_DB=$< $(if $(filter final,$(CLASS_STAGE)),CLASS_SPEF=$(FLOW_DIR)/final.spef) $(CHECK_TIMEOUT) $(CHECK_RUN) \
	    scripts/path_classes.tcl > $(CHECK_DIR)/path_classes_$(CLASS_STAGE).log 2>&1; \
	    status=$$?; $(call show,$(CHECK_DIR)/path_classes_$(CLASS_STAGE).log); exit $$status

# DECAP CLASSES
# The switching power of each decap class in the sign-off's workload, beside the power that the
# flow's settings give it. It needs that run's folder, as the power breakdown does.
.PHONY: decap-power decap-power-bad
decap-power:
	mkdir -p $(CHECK_DIR)
	DECAP_DEF=$(CHECK_DEF) DECAP_POWER=$(POWER_SIGNOFF)/power/instances.tsv $(CHECK_TIMEOUT) $(CHECK_RUN) \
	    scripts/decap_power.tcl > $(CHECK_DIR)/decap_power.log 2>&1; status=$$?; $(call show,$(CHECK_DIR)/decap_power.log); exit $$status

# A copy of the table cut short inside a line must fail.
decap-power-bad:
	mkdir -p $(CHECK_DIR)/decap_power_bad
	head -n 1000 $(POWER_SIGNOFF)/power/instances.tsv > $(CHECK_DIR)/decap_power_bad/instances.tsv
	printf 'u_cut\tBUFx2_ASAP7_75t_R\t0.0\n' >> $(CHECK_DIR)/decap_power_bad/instances.tsv
	DECAP_DEF=$(CHECK_DEF) DECAP_POWER=$(CHECK_DIR)/decap_power_bad/instances.tsv $(CHECK_TIMEOUT) $(CHECK_RUN) \
	    scripts/decap_power.tcl > $(CHECK_DIR)/decap_power_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL .*/instances.tsv line 1001 cannot be parsed" $(CHECK_DIR)/decap_power_bad.log
