# Metal-only patch for the start_in_config flag

# The patch goes onto the release 1.2 layout, whose base layers are fixed. Every new gate and register
# is a spare cell that is already placed, so the patch only rewires pins and routes the nets whose
# pins changed. Each new net is named after the RTL signal that it carries.
set ::clock_tree_built 1
source flow/dbf_top/setup.tcl
set eco $build/eco
file mkdir $eco

# Stop unless the base is release 1.2's final layout
set base_def [expr {[info exists ::env(ECO_BASE_DEF)] ? $::env(ECO_BASE_DEF) : "$build/final/$top.def"}]
set file [open eco/start_in_config/base.sha256]
set expected [lindex [read $file] 0]
close $file
set found [lindex [exec sha256sum $base_def] 0]
if {$found ne $expected} {
    puts "eco: FAIL  base $base_def has sha256 $found, release 1.2 has $expected"
    exit 1
}
puts "eco: base $base_def equals release 1.2 (sha256 [string range $found 0 15])"

read_db $build/final/$top.odb
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Look up cells, pins and nets of the base
proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the base"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[cell $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin is not connected"
    }
    return $net
}

proc centre {inst} {
    global unit
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
}

# Take a spare of a cluster, which must still have every input on the cluster's tie net
set touched {}
proc take_spare {cluster role} {
    global touched
    set inst [cell ${cluster}_$role]
    set tie [pin_net ${cluster}_tie L]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne $tie} {
            error "eco: ${cluster}_$role is in use"
        }
    }
    unset_dont_touch [get_cells [$inst getName]]
    unset_dont_touch [get_nets [$tie getName]]
    lappend touched $tie
    puts "eco: spare ${cluster}_$role ([[$inst getMaster] getName]) at [format {(%.1f, %.1f)} {*}[centre $inst]] um"
    return $inst
}

# Connect a pin to a net, keeping a list of the nets whose pins change
# The scan enable tree is dont_touch, so it is freed for the new pins and held again after routing.
set held {}
proc connect {inst pin net} {
    global touched held
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
}

# Move every load of a net to another
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            connect [$iterm getInst] [[$iterm getMTerm] getName] $to
        }
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# Check that a cluster is the one nearest the cells that its spares join
proc check_nearest {cluster cells} {
    global build
    set sum_x 0.0
    set sum_y 0.0
    foreach name $cells {
        lassign [centre [cell $name]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $cells]}]
    set y [expr {$sum_y / [llength $cells]}]
    set plan [open $build/spare_clusters.txt]
    set best 1e9
    foreach line [lrange [split [string trim [read $plan]] \n] 1 end] {
        lassign $line tag anchor_x anchor_y
        set distance [expr {hypot($anchor_x - $x, $anchor_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $tag
        }
    }
    close $plan
    if {$nearest ne $cluster} {
        error "eco: $nearest, not $cluster, is nearest the cells at ([format {%.1f, %.1f} $x $y]) um"
    }
    puts [format "eco: %s is the cluster nearest the cells it joins, %.1f um from their centre (%.1f, %.1f) um" \
        $cluster $best $x $y]
}

# Check the clusters against the logic they join
set flag_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend flag_registers "u_frame_ctrl.flags\[$bit\]\$_DFF_P_" "u_frame_ctrl.status_flags\[$bit\]\$_DFFE_PP_"
}
check_nearest spare_89 $flag_registers
check_nearest spare_94 [list {u_frame_ctrl.launch_pipe[15]$_DFF_P_} {u_frame_ctrl.launch_pipe[16]$_DFF_P_} \
    {u_reset.rst[5]$_DFF_P_} u_output._1425_ rebuffer10844]

# Time the base paths that the patch joins
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
set_propagated_clock [all_clocks]
report_checks -to [get_pins {u_output.m_axis_tdata[24]$_DFF_P_/D}] -path_delay max -corner ss -digits 1 \
    -format full_clock_expanded > $eco/base_tdata_24_setup.rpt
report_checks -to [get_pins {u_frame_ctrl.flags[7]$_DFF_P_/D}] -path_delay max -corner ss -digits 1 \
    -format full_clock_expanded > $eco/base_flags_7_setup.rpt
global_route -start_incremental

source eco/start_in_config/patch.tcl

# Stitch each register into a scan chain that passes near it
# Both go on chains of the 1398 flops, one each, so that the chains stay within one flop of each other.
# Each takes the nearest link of its chain whose two flops are on the ungated tree, like the spares,
# to keep the clock skew of its shift paths small. SDFHx1 has QN only, so the chain inverts once more
# at each new register, as at every other one.
proc stitch {inst from to} {
    set link_net [pin_net $from QN]
    set link_to [cell $to]
    if {[[$link_to findITerm SI] getNet] ne $link_net} {
        error "eco: no scan link from $from to $to in the base"
    }
    connect $inst SI $link_net
    connect $inst SE [pin_net $to SE]
    connect $link_to SI [pin_net [$inst getName] QN]
    puts "eco: [$inst getName] stitched between $from and $to"
}
stitch $flags_8 {u_reset.pin_sample$_DFF_P_} {u_frame_ctrl.status_flags[6]$_DFFE_PP_}
stitch $status_flags_8 {u_frame_ctrl.phase_pipe[3]$_DFF_P_} {u_frame_ctrl.phase_pipe[8]$_DFF_P_}

# Route only the nets whose pins changed
set nets {}
foreach net $touched {
    if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
    }
}
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco/route_drc.rpt -verbose 1
foreach net $held {
    $net setDoNotTouch 1
}
set names [lsort [lmap net $nets {$net getName}]]
puts "eco: [llength $names] nets wired again: [join $names {, }]"
set file [open $eco/nets.txt w]
puts $file [join $names \n]
close $file

# Check the routes
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco/check_drc.rpt
check_antennas -report_file $eco/antenna.rpt
check_wiring
write_db $eco/$top.odb
write_def $eco/$top.def
write_verilog $eco/$top.v

# List the RTL register that each spare flop now holds, for the equivalence run
set file [open $eco/registers.txt w]
puts $file "[$flags_8 getName] u_frame_ctrl.flags\[8\]"
puts $file "[$status_flags_8 getName] u_frame_ctrl.status_flags\[8\]"
close $file

# Time the patch on the extracted layout
extract_parasitics -for_timing -ext_model_file $rules
set patch_pins [list {u_output.m_axis_tdata[24]$_DFF_P_/D} spare_89_flop_0/D spare_89_flop_1/D]
report_checks -to [get_pins $patch_pins] -path_delay max -corner ss -digits 1 -group_path_count 3 \
    -format full_clock_expanded > $eco/setup.rpt
report_checks -to [get_pins $patch_pins] -path_delay min -corner ff -digits 1 -group_path_count 3 \
    -format full_clock_expanded > $eco/hold.rpt
set reports $build/reports
file mkdir $reports
set violations 0
if {[file exists $eco/check_drc.rpt]} {
    set file [open $eco/check_drc.rpt]
    set violations [llength [regexp -all -inline -line {^violation type} [read $file]]]
    close $file
}
set summary [open $reports/eco_route_summary.txt w]
foreach corner $corners {
    puts $summary [format "setup/%s %.1f" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "hold/%s %.1f" $corner [worst_slack -min -corner $corner]]
    puts [format "eco: corner %s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $summary "router_violations $violations"
close $summary
