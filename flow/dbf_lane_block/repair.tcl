# Lane block repair after placement

source flow/dbf_lane_block/setup.tcl
open_stage 7_scan_stitch
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# Build the scan enable tree
# scan_en is a constant in both modes, so no repair sees its slew. Its sinks are split by halves along
# the longer side of their box, and each group gets a buffer at the sink nearest its centre: 32 sinks a
# leaf buffer, 12 leaf buffers a middle one, and one buffer near the pin drives the middle level.
unset_dont_touch [get_nets scan_en]
set enable_net [$block findNet scan_en]
set enable_sinks {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend enable_sinks [list $iterm $x $y]
    }
}
puts "scan_en: [llength $enable_sinks] sinks"

proc split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_groups [lrange $sorted $half end] $size]]
}

proc drive_groups {groups master level} {
    global block db
    set drivers {}
    set index 0
    foreach group $groups {
        set count [llength $group]
        set centre_x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]] / $count)}]
        set centre_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]] / $count)}]
        set nearest [lindex [lsort -real -index 0 [lmap item $group {
            list [expr {abs([lindex $item 1] - $centre_x) + abs([lindex $item 2] - $centre_y)}] [lindex $item 1] [lindex $item 2]
        }]] 0]
        set net [odb::dbNet_create $block scan_enable_${level}_$index]
        set buffer [odb::dbInst_create $block [$db findMaster $master] scan_enable_buffer_${level}_$index]
        $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
        $buffer setPlacementStatus PLACED
        foreach item $group {
            set sink [lindex $item 0]
            $sink disconnect
            $sink connect $net
        }
        [$buffer findITerm Y] connect $net
        lappend drivers [list [$buffer findITerm A] [lindex $nearest 1] [lindex $nearest 2]]
        incr index
    }
    puts "scan_en: level $level, [llength $drivers] $master"
    return $drivers
}

set leaves [drive_groups [split_groups $enable_sinks 32] BUFx4_ASAP7_75t_R leaf]
set middle [drive_groups [split_groups $leaves 12] BUFx12f_ASAP7_75t_R middle]
set root [drive_groups [list $middle] BUFx16f_ASAP7_75t_R root]
[lindex $root 0 0] connect $enable_net

# Move the root buffer to the pin
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
[$block findInst scan_enable_buffer_root_0] setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 300}]
global_connect
set_dont_touch [get_nets scan_enable_*]

# Hold a buffer at each data port
# The top's timing model stands for the net behind an input by its pin capacitance, and for the net
# ahead of an output by the output pin's drive, so every port gets a buffer beside its pin. The buffer
# and its port net are left out of repair, which rebuffers only behind it. The buffers are LVT because
# the window taps and centre copies start the block's most critical stage.
set before [llength [get_cells *]]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
set moved 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$name in {core_clk scan_en} || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    set buffer [lindex $cells 0]
    if {[llength $cells] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "port $name: expected one buffer at the pin, found [llength $cells] cells"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [$buffer getLocation] x y
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > 2000} {
        $buffer setLocation [$box xMin] [$box yMin]
        incr moved
    }
    if {[[$buffer getMaster] getName] ne [$port_buffer getName]} {
        $buffer swapMaster $port_buffer
    }
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells [$buffer getName]]
    incr port_buffers
}
puts "ports: $port_buffers buffers held at the pins, [expr {[llength [get_cells *]] - $before}] added, $moved moved"

# Buffer long and heavy nets
repair_design

# Repair setup at the slow corner on ideal clocks, with 10 ps kept for the tree's skew and variation
# Synthesis builds the ring subtractors of stage 6 as ripple carry chains, which miss the period by
# about 15 ps behind the 140 ps tap budget. Repair may rebuild those cones and swap pins to shorten
# them. Copies of gates would add readers to the registers that drive them, which are held to 32 sinks.
set_opt_config -area_per_period 20
repair_timing -setup -remap -skip_gate_cloning -max_passes 10 -setup_margin 10

report_worst_slack -max
report_tns
write_db $build/8_repair.odb
