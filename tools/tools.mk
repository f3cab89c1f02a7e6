# Tool commands

# Synthesis, and the line of its log that sums up cells and timing
SYNTH = gatesyn
SYNTH_RUN = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-040"

# Place and route
PNR = laypnr
PNR_RUN = THREADS=$(THREADS) $(PNR) -exit

# Simulation
SIM = poppy
SIM_RUN = $(SIM) sim

# Equivalence
EQUIV = eqcheck
EQUIV_RUN = THREADS=$(THREADS) tools/eqcheck.sh

# Four-state reset and scan shift simulations
FOURSTATE_RUN = tools/fourstate.sh
SCAN_RUN = tools/scan_shift.sh

# Workload simulation of a layout netlist, for power
WORKLOAD_RUN = tools/workload_sim.sh

# Layout hooks: the procedures through which the layout scripts call the layout tool's own commands
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS
