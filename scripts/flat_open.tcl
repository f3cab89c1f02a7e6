# Flat netlist of the 8K120 levels

set platform $::env(FLOW_HOME)/platforms/asap7
set top dbf8k_top
set lane_module dbf_lane_block
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Stop a check that cannot run
proc cannot_run {text} {
    global check_name
    puts "FAIL  cannot run: $text"
    puts "$check_name: FAIL"
    exit 1
}

# Check the inputs
foreach name {TOP_NETLIST LANE_NETLIST TOP_PARASITICS LANE_PARASITICS} {
    if {![info exists ::env($name)]} {
        cannot_run "$name is not set"
    }
}
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_parasitics $::env(TOP_PARASITICS)
set lane_parasitics $::env(LANE_PARASITICS)
foreach file [list $top_netlist $lane_netlist] {
    if {![file isfile $file]} {
        cannot_run "no netlist $file"
    }
}
foreach corner $corners {
    if {$corner ni {SS TT FF}} {
        cannot_run "corner '$corner' is none of SS, TT and FF"
    }
}

# Read the cell and memory views of each corner
# The memories have a typical view only, which serves every corner with the wider derate of the constraints.
define_corners {*}$corners
foreach corner $corners {
    puts "reading the $corner views"
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# Link the design of the view
# The flat view links the top with the lane netlist in place of the block's timing view. The top view
# takes that timing view, and the lane view is the block alone.
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "flat"}]
set lanes {}
switch -- $view {
    flat {
        puts "reading $top_netlist and $lane_netlist"
        read_verilog $top_netlist
        read_verilog $lane_netlist
        link_design $top
    }
    top {
        set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dbf_lane_block/views"}]
        foreach corner $corners {
            set file $lane_views/${lane_module}_[string tolower $corner].lib
            if {![file isfile $file]} {
                cannot_run "no lane timing view $file"
            }
            read_liberty -corner $corner $file
        }
        puts "reading $top_netlist"
        read_verilog $top_netlist
        link_design $top
    }
    lane {
        puts "reading $lane_netlist"
        read_verilog $lane_netlist
        link_design $lane_module
    }
    default {
        cannot_run "view '$view' is none of flat, top and lane"
    }
}
if {$view ne "lane"} {
    set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $lane_module" *] {get_full_name $cell}]]
    if {[llength $lanes] != 6} {
        cannot_run "[llength $lanes] copies of $lane_module in $top_netlist, 6 expected"
    }
    puts "linked $top with [llength $lanes] lane copies: [join $lanes {, }]"
}

# Return the parasitics file of a corner: CORNER.spef in a folder, or one estimate file for every corner
proc parasitics_file {source corner} {
    if {[file isdirectory $source]} {
        set file [file join $source $corner.spef]
    } else {
        set file $source
    }
    if {![file isfile $file]} {
        cannot_run "no parasitics $file"
    }
    return $file
}

# Read the top's parasitics, then each lane copy's under its instance
foreach corner $corners {
    if {$view eq "lane"} {
        set file [parasitics_file $lane_parasitics $corner]
        puts "reading $file at $corner"
        read_spef -corner $corner $file
        continue
    }
    set file [parasitics_file $top_parasitics $corner]
    puts "reading $file at $corner"
    read_spef -corner $corner $file
    if {$view eq "top"} continue
    set file [parasitics_file $lane_parasitics $corner]
    foreach lane $lanes {
        puts "reading $file at $corner under $lane"
        read_spef -corner $corner -path $lane $file
    }
}
set basis [expr {[file isdirectory $top_parasitics] ? "extracted parasitics" : "placement estimates at the top"}]

# Return the lane copy that holds a pin or cell name, or "" at the top
proc lane_of {name} {
    global lanes
    foreach lane $lanes {
        if {[string first "$lane/" $name] == 0} {
            return $lane
        }
    }
    return ""
}

# Return the leaf pins on a net, following it into and out of the lane copies
# A lane port is a hierarchical pin, and its net inside the block has the pin's full name.
proc leaf_pins {net} {
    set pins {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![get_property $pin is_hierarchical]} {
                lappend pins $pin
                continue
            }
            set inner [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
            if {[llength $inner]} {
                lappend nets $inner
            }
            set outer [get_nets -quiet -of_objects $pin]
            if {[llength $outer]} {
                lappend nets $outer
            }
        }
    }
    return $pins
}

# Trace core_clk from its port through buffers, inverters and clock gates
# Returns a dict with the sinks, the buffers and gates passed, and the other pins reached. Buffers
# inside the lane blocks, which have their own trees, are counted apart from the top's.
proc trace_clock {} {
    set trace [dict create sinks {} buffers 0 top_buffers 0 gates 0 others {} lane_pins {}]
    set nets [list [get_nets -of_objects [get_ports core_clk]]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_hierarchical]} {
                if {[get_property $pin direction] eq "input"} {
                    dict lappend trace lane_pins $pin
                    lappend nets [get_nets [string map {[ \\[ ] \\]} [get_full_name $pin]]]
                }
                continue
            }
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set port [get_property $pin lib_pin_name]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                dict incr trace buffers
                if {![string match */* [get_full_name $cell]]} {
                    dict incr trace top_buffers
                }
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[regexp {^ICG} $master] && $port eq "CLK"} {
                dict incr trace gates
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
            } elseif {([regexp {^(SDFH|DFF)} $master] && $port eq "CLK") || ([regexp {^fakeram} $master] && $port eq "clk")} {
                dict lappend trace sinks $pin
            } else {
                dict lappend trace others "[get_full_name $pin] ($master)"
            }
        }
    }
    return $trace
}

# Read the constraints of the mode, with propagated clocks once the top has a tree
proc read_constraints {mode tree} {
    global top lane_module view
    set ::clock_tree_built $tree
    read_sdc constraints/[expr {$view eq "lane" ? $lane_module : $top}]_$mode.sdc
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
}
