# Port budgets of the 8K120 SDC views

set ::clock_tree_built 1
source flow/dbf8k_top/setup.tcl
set corner [lindex $corners 0]
set layout $::env(LAYOUT)
set views $::env(VIEWS)
file mkdir $views

# Read the final layout, the sign-off parasitics of this corner and the functional constraints
read_db $layout.odb
read_spef $::env(PARASITICS)/[string toupper $corner].spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# Save the arrival at the register that the budgets count from
# at_mean_arrival names the register nearest the mean arrival at this corner, as the sign-off takes it
# with one corner loaded. The lane blocks are macros to it, so only the top's own registers count. The
# tree is the same in both modes, so the functional constraints serve both.
if {![dict exists $outside -reference_pin]} {
    puts "views: no reference register for the budgets at $corner"
    exit 1
}
set reference [dict get $outside -reference_pin]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
set channel [open $views/clock_arrival_$corner.txt w]
puts $channel [list [get_full_name $reference] $late $early]
close $channel
puts [format "views: %s arrives at %.1f ps late and %.1f ps early at %s" [get_full_name $reference] $late $early $corner]

# Write the views once both corners are in
foreach name {ss ff} {
    if {![file exists $views/clock_arrival_$name.txt]} {
        exit 0
    }
    set channel [open $views/clock_arrival_$name.txt]
    lassign [read $channel] reference_pin($name) late_arrival($name) early_arrival($name)
    close $channel
}

# Write each mode's constraints with the budgets as numbers
# A port budget counts from the reference register's clock arrival. The timer takes its late arrival for
# input data and for the hold capture at an output, and its early arrival for the setup capture at an
# output. The -max lines take it at SS, where setup is signed off, and the -min lines at FF, where hold is.
foreach mode {func shift} {
    set channel [open constraints/${top}_$mode.sdc]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    set output {}
    set budgets 0
    foreach line $lines {
        if {[regexp {^source /opt/signoff/sdc.tcl} $line] || [regexp {^set outside } $line]} {
            continue
        }
        if {[regexp {^# Budgets from the mean clock arrival} $line]} {
            lappend output $line \
                [format "# The clock arrives at %s at %.3f ps late and %.3f ps early at SS," $reference_pin(ss) $late_arrival(ss) $early_arrival(ss)] \
                [format "# and at %s at %.3f ps late and %.3f ps early at FF. -max lines hold at SS, -min lines at FF." \
                    $reference_pin(ff) $late_arrival(ff) $early_arrival(ff)]
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$outside -(max|min) (\S+) (.*)$} $line -> command limit value ports]} {
            switch $command,$limit {
                set_input_delay,max { set number [expr {$value + $late_arrival(ss)}] }
                set_input_delay,min { set number [expr {$value + $early_arrival(ff)}] }
                set_output_delay,max { set number [expr {$value - $early_arrival(ss)}] }
                set_output_delay,min { set number [expr {$value - $late_arrival(ff)}] }
            }
            lappend output [format "%s -clock core_clk -%s %.3f %s" $command $limit $number $ports]
            incr budgets
            continue
        }
        if {[string match {*$outside*} $line] || [string match {*at_mean_arrival*} $line]} {
            puts "views: cannot write a number for: $line"
            exit 1
        }
        lappend output $line
    }
    set channel [open $views/${top}_$mode.sdc w]
    puts $channel [join $output \n]
    close $channel
    puts "views: wrote $views/${top}_$mode.sdc with $budgets budgets as numbers"
}
