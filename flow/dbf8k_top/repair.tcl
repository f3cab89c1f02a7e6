# Repair after placement

source flow/dbf8k_top/setup.tcl
source $::env(LAYOUT_HOOKS)
open_stage 7_scan_stitch
estimate_parasitics -placement

# Build the scan enable tree
# scan_en is a constant in both modes, so no repair sees its slew. Its sinks (about 18,000 scan flops, the
# gates and the lane blocks) are split by halves along the longer side of their box, and each group gets a
# buffer at the sink nearest its centre: 32 sinks a leaf buffer, then 12, 8 and 4 buffers a level, and
# one buffer near the pin drives the top level.
set block [ord::get_db_block]
set db [ord::get_db]
unset_dont_touch [get_nets scan_en]
set enable_net [$block findNet scan_en]

# Give every gate behind an inverter or buffer of scan_en a copy of that cell of its own
# Synthesis shares one inverter of scan_en among memory wrappers across the die, and its output is a
# constant that no repair sees. A copy beside each gate joins the tree like any other sink.
set shared {}
foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
        lappend shared $inst
    }
}
set copies 0
foreach inst $shared {
    set output [[$inst findITerm Y] getNet]
    set gates [dict create]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend gates [[$iterm getInst] getName] $iterm
        }
    }
    dict for {name pins} $gates {
        set location [[$block findInst $name] getLocation]
        set copy [odb::dbInst_create $block [$inst getMaster] scan_enable_copy_$copies]
        $copy setLocation {*}$location
        $copy setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_enable_gate_$copies]
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        [$copy findITerm Y] connect $net
        [$copy findITerm A] connect $enable_net
        incr copies
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "scan_en: [llength $shared] shared inverters and buffers replaced by $copies copies"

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
set upper [drive_groups [split_groups $middle 8] BUFx16f_ASAP7_75t_R upper]
set top [lsort -integer -index 1 [drive_groups [split_groups $upper 4] BUFx16f_ASAP7_75t_R top]]

# Drive the top level from a buffer at the sink nearest the pin
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set nearest [lindex [lsort -real -index 0 [lmap item $enable_sinks {
    list [expr {abs([lindex $item 1] - [$pin_box xMin]) + abs([lindex $item 2] - [$pin_box yMin])}] [lindex $item 1] [lindex $item 2]
}]] 0]
set root [drive_groups [list [lrange $top 0 0]] BUFx16f_ASAP7_75t_R root]
[$block findInst scan_enable_buffer_root_0] setLocation [lindex $nearest 1] [lindex $nearest 2]
[lindex $root 0 0] connect $enable_net

# Chain the top level from west to east
# A single net from the pin to every top buffer spans the die, and its far end read 500 ps of slew at SS
# on M5 to M7. Each top buffer drives the next one as well as its own group, so no net spans more than
# about 130 um between buffers.
set previous ""
foreach driver $top {
    set input [lindex $driver 0]
    if {$previous ne ""} {
        $input disconnect
        $input connect [[[$previous getInst] findITerm Y] getNet]
    }
    set previous $input
}
global_connect
set_dont_touch [get_nets scan_enable_*]

# Route the top of the tree on M5 to M7
# On the lower layers a net from the pin to the far quadrants gave over 1 ns of slew.
route_nets_on_layers M5-M7 [get_nets {scan_enable_root_0 scan_enable_top_*}]

# Hold a buffer at each input pin
# The hand-off timing model stands for the net behind an input by its pin capacitance. Where the first
# cell lay far in (83 um for one stream bit), the model's setup was 3.5 ps optimistic against flat timing.
# A buffer at the pin keeps each port net short; it and its net are left out of repair, which rebuffers
# only behind it. scan_en, held by case analysis in both modes, keeps its own tree, and core_clk its tree.
set before [llength [get_cells *]]
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
# buffer_ports passes by a port whose only load is already a buffer, which repair may have put far in:
# that buffer is made a BUFx4 and, if over 2 um away, moved to the pin like the new ones.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
set moved {}
set unloaded {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {core_clk scan_en}} {
        continue
    }
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        lappend unloaded $name
        continue
    }
    set loads [lmap iterm [$net getITerms] {$iterm getInst}]
    set buffer [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "input $name: expected one buffer at the pin, found [llength $loads] loads"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [$buffer getLocation] x y
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > 2000} {
        $buffer setLocation [$box xMin] [$box yMin]
        lappend moved $name
    }
    if {[[$buffer getMaster] getName] ne [$port_buffer getName]} {
        $buffer swapMaster $port_buffer
    }
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells [$buffer getName]]
    incr port_buffers
}
puts "input pins: $port_buffers buffers held at the pins, [expr {[llength [get_cells *]] - $before}] added, [llength $moved] moved ($moved)"

# Report inputs that nothing reads
puts "input pins without loads: [llength $unloaded] ($unloaded)"

# Buffer long and heavy nets
repair_design

# Repair setup at the slow corner on ideal clocks
# Copies of gates would add readers to the registers that drive them, which are held to 32 sinks.
repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 10 -setup_margin 0

report_worst_slack -max
report_tns
write_db $build/8_repair.odb
