# Clock tree

source flow/dbf_top/setup.tcl
source $::env(LAYOUT_HOOKS)
open_stage 9_detail_place

# Estimate clock wires as M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Place the clock gates, in SLVT
# A gate that clocks one memory stands beside that memory's clock pin, so its tree is a short wire and
# the memory stays clocked with the registers around it. Every other gate clocks a branch that spans
# most of the die, so it stands next to the die centre at the end of the trunk, which keeps its branch
# short. The gates, the trunk and the tree are SLVT, which takes about 60 ps off the insertion at SS
# for about 900 cells.
proc memory_clock_pin {gate} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 1 && [[[[lindex $pins 0] getInst] getMaster] isBlock]} {
        return [lindex $pins 0]
    }
    return ""
}

set index 0
set memory_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    $inst swapMaster [$db findMaster ICGx1_ASAP7_75t_SL]
    set pin [memory_clock_pin $inst]
    if {$pin ne ""} {
        set box [$pin getBBox]
        $inst setLocation [expr {[$box xMin] - 4 * $unit}] [$box yMin]
        incr memory_gates
    } else {
        $inst setLocation [expr {$centre_x + (3 + 2 * ($index % 3)) * $unit}] [expr {$centre_y + (2 * ($index / 3) - 3) * $unit}]
        incr index
    }
}
puts "placed $memory_gates memory clock gates at their memories and $index branch gates at the centre"

# Find the channel east of the memory under the clock pin
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set channel_x ""
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] <= $pin_x && [$box xMax] >= $pin_x && [$box yMin] == [$die yMin]} {
        set channel_x [expr {[$box xMax] + 7 * $unit}]
    }
}
if {$channel_x eq ""} {
    error "no memory lies under the clock pin"
}

# Build the trunk from the clock pin to the die centre
# The pin lies over the corner memory, so the first buffer stands in the channel beside it and the
# second at the centre, where the tree starts. Every sink moves to the net behind the second buffer.
set clock_net [$block findNet core_clk]
set trunk_net [odb::dbNet_create $block clock_trunk]
set centre_net [odb::dbNet_create $block clock_centre]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $centre_net
}
set trunk_cell [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_buffers {}
foreach {name x y input output} [list clock_trunk_0 $channel_x [expr {[$die yMin] + 2 * $unit}] $clock_net $trunk_net \
        clock_trunk_1 $centre_x $centre_y $trunk_net $centre_net] {
    set buffer [odb::dbInst_create $block $trunk_cell $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend trunk_buffers $buffer
}
global_connect

# Legalize the trunk buffers and the gates, then hold the trunk
detailed_placement
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
}

# Route the trunk on M6 and M7 at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net {core_clk clock_trunk} {
    assign_ndr -ndr clock_trunk -net $net
    route_nets_on_layers M6-M7 [get_nets $net]
}
set_cts_config -skip_nets {core_clk clock_trunk}

# Build a balanced tree from the centre
# The memory clock pins stay on the tree, because this tree builder balances them with the registers.
# In trials they came within the registers' spread at every corner, where taking them off and hanging
# them on the nearest register leaf afterwards put the northern memories up to 125 ps late.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew 50 -max_slew 55 -no_timing
assign_ndr -ndr clock_trunk -net clock_centre
route_nets_on_layers M6-M7 [get_nets clock_centre]

# Time the tree, with port budgets taken from its mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrival

# Repair slew and load, then setup
repair_design -case_ports
repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 10 -setup_margin 0

# Repair hold at every corner, the fast one binding
# The margin covers the memories' 50 ps hold and leaves some room for routing.
set select_nets [hold_guard_select_nets]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
hold_release_select_nets $select_nets

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrival
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $reports/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $reports/clock_tree_hold.rpt
foreach corner {ss tt ff} {
    puts "corner $corner: setup [format %.1f [worst_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
}
report_tns -max
report_tns -min
report_design_area

write_db $build/10_clock_tree.odb
