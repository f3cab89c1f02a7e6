# Repair after placement

source flow/dbf_top/setup.tcl
open_stage 7_scan_stitch
estimate_parasitics -placement

# Buffer long and heavy nets
# scan_en is under case analysis in this mode, so its net is buffered only when asked for.
repair_design -case_ports

# Repair setup at the slow corner on ideal clocks
# Copies of gates would add readers to the registers that drive them, which are held to 32 sinks.
repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 10 -setup_margin 0

report_worst_slack -max
report_tns
write_db $build/8_repair.odb
