# Clock tree of the 8K120 top

source flow/dbf8k_top/setup.tcl
source $::env(LAYOUT_HOOKS)
open_stage 9_detail_place

# Estimate clock wires as M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Sort the clock gates by what they drive
# A memory gate and a lane gate each drive one clock pin and already stand beside it. Every other gate
# clocks a branch of registers that spans the die.
proc gate_macro {gate} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 1 && [[[[lindex $pins 0] getInst] getMaster] isBlock]} {
        return [[lindex $pins 0] getInst]
    }
    return ""
}
set memory_gates {}
set lane_gates {}
set branch_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster [$db findMaster ICGx1_ASAP7_75t_SL]
    set macro [gate_macro $inst]
    if {$macro eq ""} {
        lappend branch_gates $inst
    } elseif {[[$macro getMaster] getName] eq "dbf_lane_block"} {
        lappend lane_gates $inst
    } else {
        lappend memory_gates $inst
    }
}
puts "clock gates: [llength $memory_gates] memory, [llength $lane_gates] lane, [llength $branch_gates] branch"

# Find the tree root at the die centre, in the channel between the two pairs of luma blocks
# The farthest sinks lie at the west and the east edge, so a root at mid-width gives both sides the
# same reach. The root of the first tree stood mid-way between the block columns, 32 um east of the
# centre, and the registers came out about 350 ps late at SS.
set root_x [expr {([$die xMin] + [$die xMax]) / 2}]
set root_y [expr {([$die yMin] + [$die yMax]) / 2}]
puts [format "tree root at %.1f %.1f um" [expr {double($root_x) / $unit}] [expr {double($root_y) / $unit}]]

# Place the branch gates beside the root, in SLVT
set index 0
foreach inst $branch_gates {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$root_x + (3 + 2 * ($index % 3)) * $unit}] [expr {$root_y + (2 * ($index / 3) - 3) * $unit}]
    incr index
}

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

# Build the trunk from the clock pin to the root
# The pin lies over the corner memory, so the first buffer stands in the channel beside it. The trunk
# runs north up the channel to the band and east along it to the root, about 300 um, with a buffer
# every 150 um or less, because one net of that length gave the trunk over 250 ps of slew. Every sink
# moves to the net behind the last buffer, at the root. Buffers and nets take different names, because
# a net named like an instance lost its parasitics in the extracted netlist.
set clock_net [$block findNet core_clk]
set centre_net [odb::dbNet_create $block clock_centre]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $centre_net
}
set start_x $channel_x
set start_y [expr {[$die yMin] + 2 * $unit}]
set rise [expr {$root_y - $start_y}]
set length [expr {$rise + abs($root_x - $start_x)}]
set spans [expr {int(ceil($length / (150.0 * $unit)))}]
# The first buffer, which the port's driver sees, is a BUFx16f, and the rest BUFx24.
set trunk_buffers {}
set input $clock_net
for {set index 0} {$index <= $spans} {incr index} {
    set along [expr {$length * $index / $spans}]
    if {$along <= $rise} {
        set x $start_x
        set y [expr {$start_y + $along}]
    } else {
        set x [expr {$start_x + ($along - $rise) * ($root_x > $start_x ? 1 : -1)}]
        set y $root_y
    }
    set output [expr {$index == $spans ? $centre_net : [odb::dbNet_create $block clock_trunk_$index]}]
    set trunk_cell [$db findMaster [expr {$index == 0 ? "BUFx16f_ASAP7_75t_SL" : "BUFx24_ASAP7_75t_SL"}]]
    set buffer [odb::dbInst_create $block $trunk_cell clock_trunk_buffer_$index]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend trunk_buffers $buffer
    set input $output
}
set trunk_nets [concat core_clk [lmap buffer [lrange $trunk_buffers 0 end-1] {[[$buffer findITerm Y] getNet] getName}]]
puts [format "trunk: %d buffers over %.0f um" [llength $trunk_buffers] [expr {double($length) / $unit}]]
global_connect

# Drive each memory clock pin from a four-times gate
# The memory's clock pin takes 25 fF, on which the smallest gate took 124 ps at SS.
foreach gate $memory_gates {
    $gate setPlacementStatus PLACED
    $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
}

# Legalize the trunk buffers and the gates, then hold the trunk
detailed_placement
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
}

# Route the trunk on M6 and M7 at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
    route_nets_on_layers M6-M7 [get_nets $net]
}
set_cts_config -skip_nets $trunk_nets

# Build a balanced tree from the root over the registers and every gate
# Each memory and lane block has a gate of its own, which the tree builder balances as a gated branch,
# counting each lane block's insertion from its timing view. Taking the memory gates off the tree and
# hanging each one afterwards on the register tree net nearest the wanted arrival left the memories 40
# to 55 ps apart and slowed the registers on those nets by about 11 ps. On the tree they came within
# the registers' spread at every corner, as on the 8K60 part. The smallest buffer is left out, because
# BUFx4 stages on long branch wires took 50 to 60 ps each.
clock_tree_synthesis -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew 40 -max_slew 55 -no_timing
assign_ndr -ndr clock_trunk -net clock_centre
route_nets_on_layers M6-M7 [get_nets clock_centre]

# Time the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the lane pins against the register mean, less each block's own insertion
lassign [clock_sinks] registers
set sum 0.0
foreach pin $registers {
    set sum [expr {$sum + [lindex [clock_arrival $pin ss] 0]}]
}
set mean [expr {$sum / [llength $registers]}]
foreach gate $lane_gates {
    set macro [gate_macro $gate]
    set pin [get_pins [$macro getName]/core_clk]
    set out [lindex [clock_arrival [get_pins [$gate getName]/GCLK] ss] 0]
    puts [format "%s: pin at %.1f ps at SS, wanted %.1f ps" [$macro getName] $out \
        [expr {$mean - [lane_insertion ss [get_property $pin actual_rise_transition_max]]}]]
}
report_clock_arrival

# Repair slew and load, then setup
repair_design -case_ports
repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 10 -setup_margin 0

# Repair hold at every corner with scan_en free, so that the shift paths are repaired as well
# The margin covers the memories' 50 ps hold and leaves some room for routing.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrival
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $reports/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $reports/clock_tree_hold.rpt
foreach corner $corners {
    puts [format "corner %s: setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max
report_tns -min
report_design_area

write_db $build/10_clock_tree.odb
