# Memory setup and hold checks under a constraint file's derates

set platform $::env(FLOW_HOME)/platforms/asap7
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : ""}]
set ratio 1.10
if {![file isfile $constraints]} {
    puts "FAIL  cannot run: no constraint file '$constraints' (set SDC)"
    exit 1
}

# Read the views and the one-register netlist
foreach group {INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib*]] 0]
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog tests/memory_checks/memory_pins.v
link_design memory_pins
create_clock -name core_clk -period 709 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports d]

# Read the library check time of a pin from a full path report
proc check_time {pin delay} {
    set label [expr {$delay eq "max" ? "library setup time" : "library hold time"}]
    with_output_to_variable report {report_checks -to [get_pins $pin] -path_delay $delay -format full -digits 3}
    foreach line [split $report \n] {
        if {[string first $label $line] >= 0} {
            return [expr {abs([lindex $line 0])}]
        }
    }
    puts "FAIL  cannot run: no '$label' in the report to $pin"
    exit 1
}

set pins {u_line/wd_in[0] u_line/addr_in[0] u_line/ce_in u_line/we_in \
    u_pattern/wd_in[0] u_pattern/addr_in[0] u_pattern/ce_in u_pattern/we_in}

# Measure the checks of the views alone
set library [dict create]
foreach pin $pins {
    foreach delay {max min} {
        dict set library $pin $delay [check_time $pin $delay]
    }
}

# Apply every derate line of the file
set lines 0
set channel [open $constraints]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
        eval [string trim $line]
        incr lines
    }
}
close $channel
puts "memory checks: $lines derate lines of $constraints"
if {$lines == 0} {
    puts "FAIL  cannot run: no set_timing_derate line in $constraints"
    exit 1
}

# Compare each check with the view's value widened by the ratio
set failures 0
foreach pin $pins {
    foreach delay {max min} {
        set base [dict get $library $pin $delay]
        set derated [check_time $pin $delay]
        set due [expr {$base * $ratio}]
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        set text [format "%-20s %-5s %6.2f ps, view %6.2f ps, due %6.2f ps" $pin $kind $derated $base $due]
        if {$derated >= $due - 0.005} {
            puts "PASS  $text"
        } else {
            puts "FAIL  $text"
            incr failures
        }
    }
}
if {$failures > 0} {
    puts "memory checks: FAIL, $failures checks below the view's value times $ratio"
    exit 1
}
puts "memory checks: PASS"
