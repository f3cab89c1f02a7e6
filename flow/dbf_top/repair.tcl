# Repair after placement

source flow/dbf_top/setup.tcl
open_stage 6_scan_stitch
estimate_parasitics -placement

# Buffer long and heavy nets
# scan_en is under case analysis in this mode, so its net is buffered only when asked for.
repair_design -case_ports

# Repair setup at the slow corner on ideal clocks
repair_timing -setup -skip_pin_swap -max_passes 10 -setup_margin 0

report_worst_slack -max
report_tns
write_db $build/7_repair.odb
