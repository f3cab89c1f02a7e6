# Lane block scan chain stitching

source flow/dbf_lane_block/setup.tcl
open_stage 6_register_copies

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set chain_count 2

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set total [llength $flops]
puts "stitching $total scan flops into $chain_count chains"

# Cut the block into one upright stripe a chain, with equal counts
# Chains differ by one flop at most. Inside a stripe the chain runs west to east through six columns,
# up the first and down the next, so that it starts and ends at the south edge beside its pins.
set flops [lsort -integer -index 1 $flops]
set start 0
set stripes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    set west [lindex $members 0 1]
    set width [expr {[lindex $members end 1] - $west + 1}]
    set keyed {}
    foreach flop $members {
        lassign $flop inst x y
        set column [expr {min(5, 6 * ($x - $west) / $width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $x $inst]
    }
    lappend stripes [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]
    set start [expr {$start + $size}]
}

# Return the net of a port, making one if it has none
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Link each chain from its scan_in port through its flops to its scan_out port
# The RTL ties each scan_out low through a buffer. The buffer stays as the port's driver and takes the
# last flop's output in place of the tie.
set lengths {}
set wire 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lindex $stripes $chain]
    set previous [port_net "scan_in\[$chain\]"]
    set last ""
    foreach inst $stripe {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$last ne ""} {
            lassign [$last getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set last $inst
    }
    set output [port_net "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
    lappend lengths [llength $stripe]
    lassign [$last getLocation] x y
    puts [format "chain %d: %d flops, ends at %.1f %.1f um" $chain [llength $stripe] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
puts [format "links between flops: %.0f um" [expr {double($wire) / $unit}]]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chain lengths $lengths differ by more than one flop"
}

# Check that every scan flop has its scan input
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "[$inst getName] has no scan input"
    }
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        if {$loads == 0} {
            puts "removing unloaded [$inst getName]"
            set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
}

write_db $build/7_scan_stitch.odb
