# Lane port budgets from the top

# Read the top's placed layout with the lane views, at all three corners
# The script only reads the top's build folder. TOP_STAGE names the database of its detailed placement.
set stage $::env(TOP_STAGE)
source flow/dbf8k_top/setup.tcl
if {$mode ne "func" || [lsort $corners] ne {ff ss tt}} {
    error "lane budgets: run in func mode with the corners ss, ff and tt, not $mode and $corners"
}
if {![file exists $build/$stage.odb]} {
    error "lane budgets: no $build/$stage.odb"
}
open_stage $stage
estimate_parasitics -placement
puts "lane budgets: $build/$stage.odb, lane views $lane_views"

# Find the six lane copies
set lanes {}
foreach name {u_luma_lane[0].u_lane u_luma_lane[1].u_lane u_luma_lane[2].u_lane u_luma_lane[3].u_lane
        u_chroma_lane[0].u_lane u_chroma_lane[1].u_lane} {
    set cell [get_cells -quiet [list $name]]
    if {$cell eq "" || [get_property $cell ref_name] ne "dbf_lane_block"} {
        error "lane budgets: no lane block $name"
    }
    lappend lanes $cell
}

# Return the late rising and falling arrival or required time at a pin, at the slow corner
proc pin_times {report pin} {
    with_output_to_variable text [list $report -scene ss -digits 2 $pin]
    if {![regexp {^\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $text] -> rise_min rise_max fall_min fall_max]} {
        error "lane budgets: no timing at [get_full_name $pin]: $text"
    }
    foreach value [list $rise_max $fall_max] {
        if {![string is double -strict $value]} {
            error "lane budgets: unparsed timing at [get_full_name $pin]: $text"
        }
    }
    return [list $rise_max $fall_max]
}

# Measure the latest arrival at each input group and the earliest required time at the results
# Each bit of the taps is a group of its own, because the ring subtractors ripple from bit 0.
set mean [mean_clock_arrival core_clk ss]
set period [get_property [get_clocks core_clk] period]
puts [format "lane budgets: mean clock arrival at the top's registers %.1f ps at SS" $mean]
set worst [dict create]
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        set name [get_property $pin lib_pin_name]
        if {[regexp {^taps\[([0-9]+)\]$} $name -> index]} {
            set group "taps bit [expr {$index % 10}]"
        } elseif {[regexp {^(centre_copies|centre_table|result)\[} $name -> group]} {
        } else {
            continue
        }
        if {$group eq "result"} {
            set value [expr {[tcl::mathfunc::min {*}[pin_times report_required $pin]] - $mean}]
            set later [expr {![dict exists $worst $group] || $value < [lindex [dict get $worst $group] 0]}]
        } else {
            set value [expr {[tcl::mathfunc::max {*}[pin_times report_arrival $pin]] - $mean}]
            set later [expr {![dict exists $worst $group] || $value > [lindex [dict get $worst $group] 0]}]
        }
        if {$later} {
            dict set worst $group [list $value [get_full_name $pin]]
        }
        dict incr pins $group
    }
}
foreach group {centre_copies centre_table result} {
    if {![dict exists $worst $group]} {
        error "lane budgets: no $group pins on the lane blocks"
    }
}

# Print the delay outside the lane for each group, before margin
# An output's delay is the period less the setup uncertainty and the required time.
foreach group [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $group] value pin
    if {$group eq "result"} {
        puts [format "lane budgets: %-13s %4d pins, required %.1f ps, output delay %.1f ps at %s" $group \
            [dict get $pins $group] $value [expr {$period - 21.0 - $value}] $pin]
    } else {
        puts [format "lane budgets: %-13s %4d pins, input delay %.1f ps at %s" $group [dict get $pins $group] $value $pin]
    }
}
if {[llength [lsearch -all [dict keys $worst] "taps bit *"]] != 10} {
    error "lane budgets: the taps do not have ten bits"
}

# Measure the clock transition at each lane's clock pin, from its gate at the top
# The top has no tree yet, so its clock net reaches the gates unbuffered. The gate's input is given the
# 40 ps that the block's own tree is built to, and its output slew follows from the pin and wire load.
set_propagated_clock [all_clocks]
set gate_slew 40
set clock_slews {ss 0 ff 0 tt 0}
foreach lane $lanes {
    set pin [get_pins [get_full_name $lane]/core_clk]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1 || ![string match ICG* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        error "lane budgets: [get_full_name $pin] is not driven by one clock gate"
    }
    set gate [get_cells -of_objects $drivers]
    foreach corner {ss ff tt} {
        set_assigned_transition -scene $corner $gate_slew [get_pins [get_full_name $gate]/CLK]
    }
    set text ""
    foreach corner {ss ff tt} {
        with_output_to_variable report [list report_slews -scenes $corner -digits 2 $pin]
        if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $report -> rise fall]} {
            error "lane budgets: no slew at [get_full_name $pin]: $report"
        }
        set slew [expr {max($rise, $fall)}]
        dict set clock_slews $corner [expr {max([dict get $clock_slews $corner], $slew)}]
        append text [format " %s %.1f" $corner $slew]
    }
    puts "lane clock: [get_full_name $pin] from [get_full_name $gate] ([get_property $gate ref_name]), slew ps$text"
}
puts [format "lane clock: transition for the views ss %.1f ff %.1f tt %.1f ps" {*}[dict values $clock_slews]]
