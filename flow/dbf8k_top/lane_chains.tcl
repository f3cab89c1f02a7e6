# Lane block scan chains

# Count the flops of each lane chain in the block's netlist
# The chain runs from scan_in[k] through buffers, inverters and the scan inputs of its flops to
# scan_out[k]. A flop output may also feed logic through them, so each step searches the buffers and
# inverters behind a net for the one scan input or the chain's output.
proc lane_chain_lengths {netlist} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set readers [dict create]
    foreach statement [split [string map {";\n" "\x01"} $text] "\x01"] {
        if {![regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name connections]} continue
        if {[regexp {^(SDFH|BUF|HB|INV)} $master]} {
            set pins [dict create]
            foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
                dict set pins $pin $net
            }
            if {[string match SDFH* $master] && [dict exists $pins SI] && [dict exists $pins QN]} {
                dict lappend readers [dict get $pins SI] [list flop [dict get $pins QN]]
            } elseif {![string match SDFH* $master] && [dict exists $pins A] && [dict exists $pins Y]} {
                dict lappend readers [dict get $pins A] [list buffer [dict get $pins Y]]
            }
        }
    }
    set lengths {}
    for {set chain 0} {$chain < 2} {incr chain} {
        set net "scan_in\[$chain\]"
        set count 0
        while {$net ne "scan_out\[$chain\]"} {
            set next {}
            set pending [list $net]
            while {[llength $pending]} {
                set pending [lassign $pending found]
                if {$found eq "scan_out\[$chain\]"} {
                    lappend next [list end $found]
                }
                if {![dict exists $readers $found]} continue
                foreach reader [dict get $readers $found] {
                    lassign $reader kind output
                    if {$kind eq "flop"} {
                        lappend next $reader
                    } else {
                        lappend pending $output
                    }
                }
            }
            if {[llength $next] != 1 || $count > 100000} {
                error "lane chain $chain: net $net leads to [llength $next] scan inputs after $count flops"
            }
            lassign [lindex $next 0] kind net
            if {$kind eq "flop"} {
                incr count
            }
        }
        lappend lengths $count
    }
    return $lengths
}
