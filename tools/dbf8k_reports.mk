# Tool commands of the 8K120 reports

# Timing and layout sessions at the reports' own thread count
DBF8K_REPORT_PNR_RUN = THREADS=$(DBF8K_REPORT_THREADS) $(PNR) -exit

# Four-state reset and scan shift simulations of the flat netlist
DBF8K_FOURSTATE_RUN = tools/fourstate_dbf8k.sh
DBF8K_SCAN_RUN = tools/scan_shift_dbf8k.sh
DBF8K_TOP_EQUIV_RUN = THREADS=$(DBF8K_REPORT_THREADS) tools/eqcheck_dbf8k_top.sh
