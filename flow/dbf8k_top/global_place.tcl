# Global placement

source flow/dbf8k_top/setup.tcl
open_stage 4_scan_swap

# Keep the placer's repair off the scan enable net, whose tree is built in the repair stage
set_dont_touch [get_nets scan_en]

# Spread the cells with timing at the slow corner
global_placement -timing_driven -virtual_cts -routability_driven -density 0.62 -random_seed 1

# Lift the density limit of the band between the memory rows
# Its taps lie under it, and the legalizer would count them as cells in a blockage.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/5_global_place.odb
