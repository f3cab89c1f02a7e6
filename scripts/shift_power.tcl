# Power in the scan shift mode at TT, from the activity of the scan shift simulation
# The simulation shifts random bits through every chain at 100 MHz with scan_en high, and dumps the block's
# nets for its last 256 cycles, once every chain holds shifted bits. The activity has no glitches, since the
# simulation has no cell delays.

set env(CORNER) TT
source scripts/open_layout.tcl
source scripts/spare_use.tcl
set vcd [expr {[info exists ::env(VCD)] ? $::env(VCD) : ""}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
if {![file isfile $vcd]} {
    puts "FAIL  cannot run: no activity dump '$vcd' (set VCD)"
    exit 1
}
if {$report eq ""} {
    puts "FAIL  cannot run: no report file named (set REPORT)"
    exit 1
}
# The placed layout has no tree, so its figure leaves out the clock buffers and is an estimate only
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    read_sdc constraints/dbf_top_shift.sdc
    set basis "placement parasitics and no clock tree, an estimate"
} else {
    read_parasitics $parasitics
    set ::clock_tree_built 1
    read_sdc constraints/dbf_top_shift.sdc
    set_propagated_clock [all_clocks]
    set basis "[file tail $parasitics]"
}

# Read the activity of each net and give it to every pin on the net
puts "reading $vcd"
source tools/net_activity.tcl
read_net_activity dbf_scan_tb/dut $vcd
with_output_to_variable annotation {report_activity_annotation}
puts $annotation

# Every register output must take its activity from the dump; a dump of another design or scope leaves them
# without one. Unused spare flops are left out, because their outputs are open and their inputs tied. Spare
# flops that a change has taken are registers of the design.
set registers 0
set spares 0
set missing {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]] && ![spare_in_use $inst]} {
        incr spares
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        incr registers
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set activity [get_property $pin activity]
        if {[lindex $activity 2] ne "vcd"} {
            lappend missing [get_full_name $pin]
        }
    }
}
set status PASS
if {$registers == 0 || [llength $missing] > 0} {
    puts "FAIL  [llength $missing] of $registers scan register outputs have no activity from the dump, such as [lrange $missing 0 2]"
    set status FAIL
} else {
    puts "PASS  all $registers scan register outputs have activity from the dump ($spares unused spare flops left out)"
}

# Report the power by group
with_output_to_variable groups {report_power -digits 3}
if {![regexp {\n\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $groups -> internal switching leakage total]} {
    puts "FAIL  no total in the power report"
    set status FAIL
    set total 0
}
set file [open $report w]
set period [get_property [get_clocks core_clk] period]
puts $file [format "Power in the scan shift mode at TT, core_clk at %.1f MHz, scan_en high" [expr {1e6 / $period}]]
puts $file "Layout: $layout, $basis"
puts $file "Activity: $vcd, [expr {$registers - [llength $missing]}] of $registers scan register outputs annotated"
puts $file $annotation
puts $file $groups
close $file
puts $groups
puts [format "shift_power: %.2f mW at TT" [expr {$total * 1000.0}]]
puts "shift_power: $status"
exit [expr {$status eq "PASS" ? 0 : 1}]
