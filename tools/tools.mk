# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# PICTURES AND CHECKS
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# SIMULATION (project checks, scripts/checks.mk)
# The checks call $(SIM_RUN) TOP followed by files and -f lists, and add $(SIM_NETLIST) when a
# netlist runs on the kit's cell models.
SIM := poppy
SIM_THREADS := 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --seed 1 --top
SIM_NETLIST = -nospecify
