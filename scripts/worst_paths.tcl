# Worst paths of a sign-off run

set started [clock milliseconds]
set out_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : ""}]

# Delete the record on any failure, so that only a check that passed leaves one.
proc fail {text} {
    global out_file
    puts "FAIL  $text"
    puts "worst_paths: FAIL"
    if {$out_file ne ""} {
        file delete -force $out_file
    }
    exit 1
}

proc need_file {file} {
    if {![file isfile $file]} {
        fail "missing file $file"
    }
}

# Read the settings
foreach name {SIGNOFF_DIR CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set run [file normalize $::env(SIGNOFF_DIR)]
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
switch $corner {
    SS { set path_delay max; set check setup }
    FF { set path_delay min; set check hold }
    default { fail "CORNER must be SS or FF, not $corner" }
}
set tolerance_ps 0.5
file delete -force $out_file
if {![file isdirectory $run]} {
    fail "missing run folder $run"
}

# Read the sign-off figure
package require json
need_file $run/report.json
set channel [open $run/report.json]
set report [json::json2dict [read $channel]]
close $channel
set figure_key ${check}_slack_${mode}_${corner}_ns
if {![dict exists $report figures $figure_key]} {
    fail "report.json of $run has no figure $figure_key"
}
set signoff_ps [expr {[dict get $report figures $figure_key] * 1e3}]
set level [dict get $report top]
puts "worst_paths: $level, run [dict get $report name] ($run), $mode mode, $corner, sign-off worst $check [format %+.3f $signoff_ps] ps"

# Take the inputs that the run's timing step read
# The step's script opens with one 'set ::so::NAME VALUE' line for each input, so only those lines
# are evaluated, in a safe interpreter.
set step_script $run/timing/$mode/$corner/sta.tcl
need_file $step_script
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set channel [open $step_script]
foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::\w+ } $line]} {
        $reader eval $line
    }
}
close $channel
foreach name {here odb libs spef sdc vars root helper} {
    if {![$reader eval [list info exists ::so::$name]]} {
        fail "$step_script sets no ::so::$name"
    }
    set timing_step($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader
if {$timing_step(spef) eq ""} {
    fail "the run timed $corner without parasitics"
}

# Point the run's own files into SIGNOFF_DIR
# The step names them under the folder where the run was made, and a copied or moved run must be
# read from where it is now.
set origin [file dirname [file dirname [file dirname $timing_step(here)]]]
proc rebase {file} {
    global origin run
    if {[string first $origin/ $file] == 0} {
        return $run[string range $file [string length $origin] end]
    }
    return $file
}
set odb [rebase $timing_step(odb)]
set spef [rebase $timing_step(spef)]
set libs [lmap lib $timing_step(libs) { rebase $lib }]
foreach file [concat $odb $spef $libs $timing_step(sdc) $timing_step(helper)] {
    need_file $file
}

# Compare the project's inputs with the hashes that the run recorded
set inputs [expr {[dict exists $report inputs] ? [dict get $report inputs] : {}}]
set hashed 0
foreach file [concat $timing_step(sdc) $libs] {
    if {[string first $timing_step(root)/ $file] != 0} continue
    set name [string range $file [string length $timing_step(root)/] end]
    if {![dict exists $inputs $name]} continue
    if {[lindex [exec sha256sum $file] 0] ne [dict get $inputs $name]} {
        fail "$name changed since the run"
    }
    incr hashed
}
puts "worst_paths: $hashed of the project's inputs match the run's hashes"

# Read libraries and layout
puts "worst_paths: reading [llength $libs] Liberty files and [file tail $odb]"
suppress_message STA 1212
foreach lib $libs {
    read_liberty $lib
}
read_db $odb

proc read_parasitics {file} {
    set channel [open $file]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
}
puts "worst_paths: reading [file tail $spef]"
read_parasitics $spef

# Constrain as the sign-off does
# The step also guards against clock latencies on pins, loads on supply ports and derates of exactly 1.
# None of these is in the mode SDC files, so they are left out here, and the slack check below will
# show it if one is added.
puts "worst_paths: reading [join [lmap file $timing_step(sdc) { file tail $file }] {, }]"
source $timing_step(helper)
set ::clock_tree_built 1
foreach {name value} $timing_step(vars) {
    set ::$name $value
    set ::env($name) $value
}
set work_dir [pwd]
cd $timing_step(root)
foreach file $timing_step(sdc) {
    source $file
}
cd $work_dir
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the SPEF again, as the step does. The helper's arrival query leaves reduced net models behind,
# and the port loads set after it would not update them.
read_parasitics $spef
set_cmd_units -time ps -capacitance fF

# Find the worst path
# Another search frees the path ends that find_timing_paths returned, so everything is read from
# the worst one before the report.
puts "worst_paths: timing $check at $corner"
set worst_ps [expr {[sta::worst_slack_cmd $path_delay] * 1e12}]
set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    fail "no constrained $check path"
}
set worst_end [lindex $ends 0]
set slack_ps [expr {[$worst_end slack] * 1e12}]
set startpoint [get_full_name [get_property $worst_end startpoint]]
set endpoint [get_full_name [get_property $worst_end endpoint]]
set endpoint_pin [$worst_end pin]
if {abs($slack_ps - $worst_ps) > 0.001} {
    fail "the worst path has [format %+.3f $slack_ps] ps but the design's worst $check slack is [format %+.3f $worst_ps] ps"
}

# Report it
sta::redirect_string_begin
report_checks -path_delay $path_delay -to $endpoint_pin -format full -fields {slew cap input_pins} -digits 1
set path_report [string trimright [sta::redirect_string_end]]

# Split the report into the launch side, the stages and the capture side
set side launch
set stages {}
set previous_ps ""
foreach line [split $path_report \n] {
    if {$side eq "launch" && [regexp {(-?[0-9.]+)\s+data arrival time} $line -> arrival_ps]} {
        set side capture
        continue
    }
    if {$side eq "summary"} {
        if {[regexp {(-?[0-9.]+)\s+slack \(} $line -> report_slack_ps]} break
        continue
    }
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
        set edge($side) $time
    } elseif {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay time]} {
        set latency($side) $delay
    } elseif {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]?\s*(input|output) external delay} $line -> delay time direction]} {
        set external($direction) $delay
    } elseif {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay time]} {
        set uncertainty $delay
    } elseif {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay time]} {
        set pessimism $delay
    } elseif {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+((library|clock gating) \w+ time)} $line -> delay time label]} {
        set margin_label $label
        set margin $delay
    } elseif {[regexp {(-?[0-9.]+)\s+data required time} $line -> required_ps]} {
        set side summary
    } elseif {$side eq "launch" && [regexp {(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] (\S+) \((\S+)\)\s*$} $line -> delay time pin cell]} {
        set object [sta::find_pin $pin]
        set is_input [expr {$object ne "NULL" && ![$object is_top_level_port] && [sta::pin_direction $object] eq "input"}]
        if {$is_input && $pin ne $endpoint} continue
        set stage_ps [expr {$previous_ps eq "" ? $delay : $time - $previous_ps}]
        lappend stages [format "%7.1f %7.1f  %s (%s)" $stage_ps $time $pin $cell]
        set previous_ps $time
    }
}
foreach name {edge(launch) latency(launch) edge(capture) latency(capture) arrival_ps required_ps report_slack_ps} {
    if {![info exists $name]} {
        fail "cannot read $name from the path report"
    }
}
if {abs($report_slack_ps - $slack_ps) > 0.1} {
    fail "the report shows a path with $report_slack_ps ps, not the worst one"
}
if {![llength $stages]} {
    fail "cannot read the stages from the path report"
}

# Sum it up
set input_ps [expr {[info exists external(input)] ? $external(input) : 0.0}]
set data_ps [expr {$arrival_ps - $edge(launch) - $latency(launch) - $input_ps}]
set summary [format "worst %s %s: slack %+.1f ps, launch latency %.1f ps, capture latency %.1f ps, data path %.1f ps, from %s to %s" \
    $check $corner $slack_ps $latency(launch) $latency(capture) $data_ps $startpoint $endpoint]
set terms [list "arrival $arrival_ps ps" "required $required_ps ps"]
if {[info exists external(input)]} {
    lappend terms "input delay $external(input) ps"
}
if {[info exists external(output)]} {
    lappend terms "output delay $external(output) ps"
}
if {[info exists uncertainty]} {
    lappend terms "uncertainty $uncertainty ps"
}
if {[info exists pessimism]} {
    lappend terms "reconvergence pessimism $pessimism ps"
}
if {[info exists margin]} {
    lappend terms "$margin_label $margin ps"
}
set difference_ps [expr {$slack_ps - $signoff_ps}]
set agreement [format "sign-off worst %s %+.3f ps (report.json %s), this session %+.3f ps, difference %.3f ps" \
    $check $signoff_ps $figure_key $slack_ps [expr {abs($difference_ps)}]]

set lines [list "$level $mode $corner, run [dict get $report name]" $summary [join $terms {, }] $agreement "" \
    "   step    time  stage of the data path (ps)" {*}$stages "" $path_report]
puts ""
puts [join $lines \n]
puts ""

# Hold the slack to the sign-off's own
if {abs($difference_ps) > $tolerance_ps} {
    fail [format "slack %+.3f ps differs from the sign-off's %+.3f ps by more than %.1f ps" $slack_ps $signoff_ps $tolerance_ps]
}

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts "worst_paths: wrote $out_file in [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
puts "worst_paths $level $corner: PASS"
