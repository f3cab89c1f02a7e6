# Port timing of the flat layout or of its Liberty model

# SIDE=flat times the final DEF with the sign-off parasitics of CORNER, or with LANE_NETLIST set, the
# netlists and parasitics of both levels as the cross-level reports read them. SIDE=model times one
# instance of the model of TOP in VIEWS. Both take the same constraints and write the setup, hold and
# clock-to-output of every port.
set side $::env(SIDE)
set figures $::env(FIGURES)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "dbf_top"}]
set period 709.0

if {$side eq "flat" && [info exists ::env(LANE_NETLIST)]} {
    set check_name check_views
    source scripts/flat_open.tcl
} elseif {$side eq "flat"} {
    source scripts/open_layout.tcl
    read_parasitics $::env(SPEF)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set corner $::env(CORNER)
    set views $::env(VIEWS)
    if {[info exists ::env(THREADS)]} {
        set_thread_count $::env(THREADS)
    }

    # Read the corner's cells for the port drivers, then the model and its abstract
    puts "reading the $corner views and the model in $views"
    foreach vt {RVT LVT SLVT} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty $views/${top}_[string tolower $corner].lib
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/$top.lef

    # Wrap one instance of the block with the ports of the final netlist
    set channel [open $::env(NETLIST)]
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $channel
    set wrapper [file join [file dirname $figures] views_top_$corner.v]
    set channel [open $wrapper w]
    puts $channel "module views_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $top u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design views_top
}

# Constrain every port against the clock edge at the core_clk pin
# The port drivers give the pins their transition and the uncertainty is left out. Both sides take the
# 5% derate, because the model holds the delays of its arcs without it.
puts "constraining the ports of the $side side"
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$side eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]
}

# Read the worst path of every port, counted from the pins
# Inputs give the setup and hold that a pin needs around the clock edge at the core_clk pin, outputs the
# latest and earliest clock to output from that pin. The port drivers' own delays lie ahead of the pins and
# are taken off, because the model stands for the net behind a pin by its capacitance alone and so gives
# its driver a delay that the routed net does not. Path ends give seconds.
proc worst_path {args} {
    return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
}
proc start_arrival {path} {
    return [expr {1e12 * [[$path start_path] arrival]}]
}
set clock_late [get_property [get_ports core_clk] arrival_max_rise]
set clock_early [get_property [get_ports core_clk] arrival_min_rise]
set lines {}
set untimed {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set late [worst_path -from $port -path_delay max]
    set early [worst_path -from $port -path_delay min]
    if {$late eq "" || $early eq ""} {
        lappend untimed $name
        continue
    }
    set setup [expr {$period - 1e12 * [$late slack] + [start_arrival [$late target_clk_path]] - [start_arrival [$late path]]}]
    set hold [expr {-1e12 * [$early slack] - [start_arrival [$early target_clk_path]] + [start_arrival [$early path]]}]
    lappend lines [format "%s setup %.2f" $name $setup]
    lappend lines [format "%s hold %.2f" $name $hold]
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set late [worst_path -to $port -path_delay max]
    set early [worst_path -to $port -path_delay min]
    if {$late eq "" || $early eq ""} {
        lappend untimed $name
        continue
    }
    lappend lines [format "%s clock_to_output_max %.2f" $name [expr {$period - 1e12 * [$late slack] - $clock_late}]]
    lappend lines [format "%s clock_to_output_min %.2f" $name [expr {1e12 * [$early slack] - $clock_early}]]
}
foreach name $untimed {
    lappend lines "$name untimed"
}
set channel [open $figures w]
puts $channel [join $lines \n]
close $channel
puts "check_views: [llength $lines] figures of the $side side at $::env(CORNER) in $figures"
