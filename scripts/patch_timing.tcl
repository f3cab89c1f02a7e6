# Timing of the start_in_config patch

source scripts/open_layout.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set check [expr {$corner eq "FF" ? "min" : "max"}]
read_parasitics $::env(SPEF)
read_sdc constraints/dbf_top_${mode}.sdc
set_propagated_clock [all_clocks]

# Find the pins that the patch drives
# Every spare that left its cluster's tie net is part of the patch, with the register pins that it
# feeds: its own D and SI, and the D or SI that it took over in the base.
set endpoints {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_tie_low [$net getName]]
                && [[$iterm getMTerm] getName] ne "CLK"} {
            set used 1
        }
    }
    if {!$used} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend endpoints [get_pins $name/D] [get_pins $name/SI]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                set pin [[$load getMTerm] getName]
                if {[$load isInputSignal] && $pin in {D SI}} {
                    lappend endpoints [get_pins [$load getName]]
                } elseif {[$load isInputSignal] && [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
                    set next [[[$load getInst] findITerm Y] getNet]
                    foreach far [$next getITerms] {
                        if {[$far isInputSignal]} {
                            lappend endpoints [get_pins [$far getName]]
                        }
                    }
                }
            }
        }
    }
}
if {![llength $endpoints]} {
    puts "FAIL  no spare of the patch drives a register"
    exit 1
}

# Follow buffer chains to the register pins
set registers {}
foreach pin [lsort -unique $endpoints] {
    set pending [list $pin]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
            lappend registers $pin
            continue
        }
        foreach far [[[$inst findITerm Y] getNet] getITerms] {
            if {[$far isInputSignal]} {
                lappend pending [get_pins [$far getName]]
            }
        }
    }
}
set registers [lsort -unique $registers]
puts "timing $mode at $corner ($check) to [llength $registers] register pins of the patch"

# Report the worst path to each pin
set failures 0
set lines {}
foreach pin $registers {
    set path [lindex [find_timing_paths -to $pin -path_delay $check] 0]
    if {$path eq ""} {
        lappend lines [format "%-48s  no timed path" [get_full_name $pin]]
        if {$mode eq "func"} {
            incr failures
        }
        continue
    }
    set slack [expr {[get_property $path slack] * 1.0}]
    lappend lines [format "%-48s  %8.1f ps  from %s" [get_full_name $pin] $slack \
        [get_full_name [get_property $path startpoint]]]
    if {$slack < 0} {
        incr failures
    }
}
foreach line $lines {
    puts $line
}
if {$report_file ne ""} {
    with_output_to_variable text {
        report_checks -to $registers -path_delay $check -group_path_count 1 -format full_clock_expanded -digits 1
    }
    set file [open $report_file w]
    puts $file [join $lines \n]
    puts $file $text
    close $file
}
if {$failures} {
    puts "FAIL  $failures pins of the patch miss $check timing in $mode at $corner"
    exit 1
}
puts "PASS  every pin of the patch meets $check timing in $mode at $corner"
