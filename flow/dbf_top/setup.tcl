# Libraries, corners and parasitics

set top dbf_top
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$top"}]
set sdc constraints/${top}_func.sdc
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read timing views at the slow, fast and typical corners
# The SRAM views exist at the typical corner only, so every corner takes them, with the wider derate of the SDC.
# A session that writes the timing views of one corner names it in CORNERS.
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
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# Route signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry the chip grid
set signal_layers M2-M7
set clock_layers M4-M7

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

# Report the clock arrival at every register and memory clock pin, at each corner
# The arrival of a pin is taken midway between its early and late latency, as the port budgets take it.
proc report_clock_arrival {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend pins [get_pins [$inst getName]/clk]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    set head "(core_clk ^) r "
    foreach corner $::corners {
        set low 1e9
        set high -1e9
        set late -1e9
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early latest] != 2} {
                puts "no clock arrival at [get_full_name $pin]"
                continue
            }
            set arrival [expr {($early + $latest) / 2}]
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
        puts [format "clock %s: insertion %.1f to %.1f ps (%.1f late), skew %.1f ps, from %s to %s" \
            $corner $low $high $late [expr {$high - $low}] $first $last]
    }
}

# Collect the nets from a register output through its buffers and inverters
# The walk stops at the scan link buffers, so that a later stage finds no scan input to split again.
proc select_tree_nets {inst} {
    set found {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend found $net
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]
                    && ![string match lane_scan_link* [$cell getName]]} {
                set output [[$cell findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

# Keep hold repair off the lane select nets
# Each tap multiplexer output feeds its stage-6 pixel register one gate away and the range index logic,
# which is setup-critical at SS. Hold repair buffers the first net of a short path that still has setup
# slack, which is the shared select net, so its buffers slowed the index paths. With the select nets
# untouchable, the buffers go on the multiplexer outputs and on the scan links, which are split off
# first because they have no other net to take a buffer.
proc hold_guard_select_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set links 0
    set split 0
    foreach inst [$block getInsts] {
        if {![string match {u_frame_ctrl.lane_half*} [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        foreach net [select_tree_nets $inst] {
            set scan_pins {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
                    lappend scan_pins [get_pins [$load getName]]
                }
            }
            if {[llength $scan_pins]} {
                while {[$block findInst lane_scan_link_$links] ne "NULL"} {
                    incr links
                }
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $scan_pins \
                    -buffer_name lane_scan_link_$links
                incr split
            }
            lappend nets [$net getName]
        }
    }
    set_dont_touch [get_nets $nets]
    puts "hold repair keeps off [llength $nets] lane select nets, $split scan links split off"
    return $nets
}

# Free the select nets for setup repair
proc hold_release_select_nets {nets} {
    unset_dont_touch [get_nets $nets]
}
