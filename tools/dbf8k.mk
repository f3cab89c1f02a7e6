# Tool commands of the 8K120 levels

# 8K120 top: synthesis and layout sessions at the top's own thread count
DBF8K_TOP_SYNTH_RUN = THREADS=$(DBF8K_TOP_THREADS) $(SYNTH) tools/synth_dbf8k.tcl
DBF8K_TOP_PNR_RUN = THREADS=$(DBF8K_TOP_THREADS) $(PNR) -exit

# Lane block: synthesis and layout sessions at the lane's own thread count
DBF8K_LANE_SYNTH_RUN = THREADS=$(DBF8K_LANE_THREADS) $(SYNTH) tools/synth_dbf8k.tcl
DBF8K_LANE_PNR_RUN = THREADS=$(DBF8K_LANE_THREADS) $(PNR) -exit

# Equivalence of the lane block's final netlist with its RTL
LANE_EQUIV_RUN = THREADS=$(DBF8K_LANE_THREADS) tools/eqcheck_level.sh

# Hand-off views of the 8K120 top and their check, at the views' own thread count
DBF8K_VIEWS_PNR_RUN = THREADS=$(DBF8K_VIEWS_THREADS) $(PNR) -exit

# Workload simulation of the 8K120 top's layout netlist, for power
DBF8K_WORKLOAD_RUN = tools/dbf8k_workload_sim.sh
