# Lane block libraries and corners

set top dbf_lane_block
set platform $::env(FLOW_HOME)/platforms/asap7
set build build/$top
set sdc constraints/${top}_func.sdc
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read timing views at the slow, fast and typical corners
# A session that writes the timing view of one corner names it in CORNERS.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff tt}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
}

# Route on M2 to M5, which leaves M6 and M7 to the top over the block
set signal_layers M2-M5
set clock_layers M4-M5

# Bar weak drives, which crowd the routing, and cells without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}

# Open the database of an earlier stage with its constraints and wire values
proc open_stage {name} {
    global build sdc platform signal_layers clock_layers
    read_db $build/$name.odb
    read_sdc $sdc
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Report the clock arrival at every register clock pin, at each corner
# The arrival of a pin is taken midway between its early and late latency, as the port budgets take it.
proc report_clock_arrival {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    set head "(core_clk ^) r "
    foreach corner $::corners {
        set low 1e9
        set high -1e9
        set late -1e9
        set total 0.0
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early latest] != 2} {
                puts "no clock arrival at [get_full_name $pin]"
                continue
            }
            set arrival [expr {($early + $latest) / 2}]
            set total [expr {$total + $arrival}]
            if {$arrival < $low} {
                set low $arrival
                set first [get_full_name $pin]
            }
            if {$arrival > $high} {
                set high $arrival
                set last [get_full_name $pin]
            }
            set late [expr {max($late, $latest)}]
        }
        puts [format "clock %s: insertion %.1f to %.1f ps (mean %.1f, %.1f late), skew %.1f ps, from %s to %s" \
            $corner $low $high [expr {$total / [llength $pins]}] $late [expr {$high - $low}] $first $last]
    }
}
