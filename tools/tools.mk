# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 8
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR := laypnr
PNR_THREADS := 8
# The tree builder spends skew on setup unless a limit is given. At 0.798 ns it found nothing to
# gain within this one and balanced the core tree to about 15 ps, within the 45 ps target.
CTS_ARGS := -max_skew 40
PNR_RUN = CTS_ARGS='$(CTS_ARGS)' $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# EQUIVALENCE
# The script writes the reference and the job, and runs the check in the folder given.
EQUIV := eqcheck
EQUIV_RUN := tools/equivalence.sh
# The RTL of a file list against that of a release commit, proved in both directions
RTL_EQUIV_RUN := tools/rtl_equivalence.sh
# The verdict of a proven difference, which the bad case looks for in the log
RTL_EQUIV_DIFFERS := Verdict: NOT-EQUIVALENT (exit 1)

# GDS MERGE
STREAM_RUN := klayout -zz
STREAM_SCRIPT := $(FLOW_HOME)/util/def2stream.py

# PICTURES AND CHECKS
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# The project's own timing checks (scripts/checks.mk) read DEF in the place-and-route tool.
CHECK_RUN = $(PNR) -no_init -no_splash -exit -threads 4
# The tools' own lines in a check's log, which the check's summary leaves out
CHECK_TOOL_LINES := ^(\[(INFO|WARNING) |read .* generated-by: |generated-by: )

# SIMULATION (project checks, scripts/checks.mk)
# The checks call $(SIM_RUN) TOP followed by files and -f lists, and add $(SIM_NETLIST) when a
# netlist runs on the kit's cell models.
SIM := poppy
SIM_THREADS := 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --seed 1 --top
SIM_NETLIST = -nospecify

# INSTALLED TOOLS
# CI calls this first, so that a missing tool stops the run with its name.
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(VIEWER) klayout verilator ngspice signoff; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools: all found"
