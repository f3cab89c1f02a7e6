# Scan chain stitching of the 8K120 top

source flow/dbf8k_top/setup.tcl
source flow/dbf8k_top/lane_chains.tcl
open_stage 6_register_copies

set block [ord::get_db_block]
set chain_count 16

set segment_lengths [lane_chain_lengths $lane_views/dbf_lane_block.v]
puts "lane block chains: $segment_lengths flops, from $lane_views/dbf_lane_block.v"

# Collect the top's scan flops and the lane segments with their places
# A segment stands at its scan input pin and weighs its flop count.
set items {}
set top_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend items [list flop $inst 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr top_flops
    }
}
set segments 0
foreach lane [concat [lane_blocks luma] [lane_blocks chroma]] {
    foreach length $segment_lengths chain {0 1} {
        set box [[$lane findITerm "scan_in\[$chain\]"] getBBox]
        lappend items [list segment [list $lane $chain] $length [$box xMin] [$box yMin]]
        incr segments
    }
}
set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]]
puts "stitching $top_flops top flops and $segments lane segments, $total flops, into $chain_count chains"

# Fill the chains from south to north, each to its share
# Chains differ by one flop at most. A segment that does not fit in the chain being filled waits for
# the next one, and top flops fill the rest of every chain.
set items [lsort -integer -index 4 $items]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set stripes {}
set waiting {}
set remaining $items
foreach size $sizes {
    set members {}
    set room $size
    set held {}
    foreach item $waiting {
        if {[lindex $item 2] <= $room} {
            lappend members $item
            incr room -[lindex $item 2]
        } else {
            lappend held $item
        }
    }
    set waiting $held
    while {$room > 0 && [llength $remaining]} {
        set remaining [lassign $remaining item]
        if {[lindex $item 2] <= $room} {
            lappend members $item
            incr room -[lindex $item 2]
        } else {
            lappend waiting $item
        }
    }
    if {$room != 0} {
        error "a chain of $size flops was left $room short"
    }
    lappend stripes $members
}
if {[llength $waiting] || [llength $remaining]} {
    error "[llength $waiting] segments and [llength $remaining] flops were left over"
}

# Order each stripe west to east through columns of five microns, up one column and down the next
set column [expr {5 * [$block getDbUnitsPerMicron]}]
set ordered {}
foreach stripe $stripes {
    set keyed {}
    foreach item $stripe {
        lassign $item kind object weight x y
        set bin [expr {$x / $column}]
        lappend keyed [list $bin [expr {$bin % 2 ? -$y : $y}] $x $item]
    }
    set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]

    # Start and end each chain at a top flop, so that no port path runs into or out of a lane block
    set kinds [lmap item $chain {lindex $item 0}]
    if {[lindex $kinds 0] ne "flop"} {
        set first [lsearch $kinds flop]
        set chain [linsert [lreplace $chain $first $first] 0 [lindex $chain $first]]
    }
    set kinds [lmap item $chain {lindex $item 0}]
    if {[lindex $kinds end] ne "flop"} {
        set last [lsearch -all $kinds flop]
        set last [lindex $last end]
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
    lappend ordered $chain
}

# Give the stripes to the chains in the order of their scan_in pins from south to north
set inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    lappend inputs [list $chain [[$pin getBBox] yMin]]
}
set order [lmap entry [lsort -integer -index 1 $inputs] {lindex $entry 0}]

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

# Return the net on a lane scan output, making one if it has none
proc segment_output {lane chain} {
    set iterm [$lane findITerm "scan_out\[$chain\]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$lane getName]_scan_out_$chain"]
        $iterm connect $net
    }
    return $net
}

# Link each chain from its scan_in port through its flops and segments to its scan_out port
# The RTL ties each scan_out low through a buffer, and each lane scan input low. The buffer stays as the
# port's driver and takes the chain's last output in place of the tie.
set lengths {}
set wire 0
set report [open $build/scan_chains.txt w]
puts $report "# chain flops top_flops segments"
foreach chain $order stripe $ordered {
    set previous [port_net "scan_in\[$chain\]"]
    set last ""
    set count 0
    set top_count 0
    set lanes_on {}
    foreach item $stripe {
        lassign $item kind object weight x y
        if {$kind eq "flop"} {
            set input [$object findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [[$object findITerm QN] getNet]
            incr top_count
        } else {
            lassign $object lane segment
            set input [$lane findITerm "scan_in\[$segment\]"]
            $input disconnect
            $input connect $previous
            set previous [segment_output $lane $segment]
            lappend lanes_on "[string map {\\ {}} [$lane getName]]/$segment"
        }
        incr count $weight
        if {$last ne ""} {
            set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
    }
    set output [port_net "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        foreach iterm [$output getITerms] {
            $iterm disconnect
        }
        [$block findBTerm "scan_out\[$chain\]"] disconnect
        [$block findBTerm "scan_out\[$chain\]"] connect $previous
    }
    lappend lengths $count
    puts $report "$chain $count $top_count $lanes_on"
    puts "chain $chain: $count flops, $top_count at the top, segments $lanes_on"
}
close $report
puts "chain lengths: $lengths"
puts [format "links between flops and segments: %.0f um" [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chain lengths $lengths differ by more than one flop"
}

# Check that every scan flop is on a chain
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
