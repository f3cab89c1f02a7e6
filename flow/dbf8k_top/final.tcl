# Final layout of the 8K120 top

set ::clock_tree_built 1
source flow/dbf8k_top/setup.tcl
open_stage 13_route_eco
set_propagated_clock [all_clocks]

# Fill every row gap, decoupling cells first and the largest that fit, then plain fillers where no
# decoupling cell fits, each of the threshold that matches the implant of the neighbours
set fillers {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist without fill
set final $build/final
file mkdir $final
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells $fillers $final/$top.v
