# SPARE TRIAL
# One change at the edge of reach, on the routed design as read: the register with the least setup
# margin at SS that still has the full reach of 20 um has its D net cut and routed through two spare
# inverters about 20 um away, and the changed path must keep setup at SS and hold at FF
# (specification, Spare cells).
TRIAL_DIR = $(FLOW_DIR)/spare_trial
TRIAL_ENV = TRIAL_DB=$(FLOW_DIR)/final.odb TRIAL_SPEF=$(FLOW_DIR)/final.spef

.PHONY: spare-trial spare-trial-bad
spare-trial: $(FLOW_DIR)/final.odb
	mkdir -p $(TRIAL_DIR)
	$(TRIAL_ENV) TRIAL_DIR=$(TRIAL_DIR) $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/spare_trial.tcl \
	    > $(TRIAL_DIR).log 2>&1; status=$$?; $(call show,$(TRIAL_DIR).log); exit $$status

# With 30 ps more core_clk setup uncertainty, the register with the least margin left takes the
# change with its spares at the full 20 um, where two legs and two gates cost more than its margin.
spare-trial-bad: $(FLOW_DIR)/final.odb
	mkdir -p $(TRIAL_DIR)_bad
	$(TRIAL_ENV) TRIAL_DIR=$(TRIAL_DIR)_bad TRIAL_CASE=tests/cases/spare_trial_tight.tcl TRIAL_DISTANCE=20 TRIAL_FLOOR=0 \
	    $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/spare_trial.tcl \
	    > $(TRIAL_DIR)_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL the changed path misses setup at SS" $(TRIAL_DIR)_bad.log
