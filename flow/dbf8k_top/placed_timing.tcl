# Placed timing of one mode

source flow/dbf8k_top/setup.tcl
open_stage 9_detail_place
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

# Find the lane block pins by port
set lanes [get_cells -filter "ref_name == dbf_lane_block" *]
set tap_pins {}
set table_pins {}
set result_pins {}
foreach pin [get_pins -of_objects $lanes] {
    set port [get_property $pin lib_pin_name]
    if {[string match taps* $port] || [string match centre_copies* $port]} {
        lappend tap_pins $pin
    } elseif {[string match centre_table* $port]} {
        lappend table_pins $pin
    } elseif {[string match result* $port]} {
        lappend result_pins $pin
    }
}
puts "lane pins: [llength $tap_pins] taps, [llength $table_pins] table, [llength $result_pins] result"

# Return the slack of the worst path that report_checks finds with the given options
proc worst {args} {
    with_output_to_variable text [list report_checks {*}$args -digits 1]
    if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        return $slack
    }
    return "none"
}

# Write the worst paths, setup at SS and hold at FF
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/placed_${mode}_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $reports/placed_${mode}_hold_ff.rpt
report_checks -path_delay max -corner ss -to $tap_pins -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/placed_${mode}_lane_taps.rpt
report_checks -path_delay max -corner ss -to $table_pins -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/placed_${mode}_lane_table.rpt
report_checks -path_delay max -corner ss -through $result_pins -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/placed_${mode}_lane_result.rpt

# Sum up the worst slacks
puts "timing: $mode setup at SS [worst -path_delay max -corner ss] ps, hold at FF [worst -path_delay min -corner ff] ps"
puts "timing: $mode setup at SS into the lane taps [worst -path_delay max -corner ss -to $tap_pins] ps,\
    the lane tables [worst -path_delay max -corner ss -to $table_pins] ps,\
    from the lane results [worst -path_delay max -corner ss -through $result_pins] ps"
puts "timing: $mode hold at FF into the lane taps [worst -path_delay min -corner ff -to $tap_pins] ps,\
    the lane tables [worst -path_delay min -corner ff -to $table_pins] ps,\
    from the lane results [worst -path_delay min -corner ff -through $result_pins] ps"
report_tns -max
report_tns -min
