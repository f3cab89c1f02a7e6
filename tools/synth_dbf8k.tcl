# Synthesis of the 8K120 levels

set output_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $thread_count

# Read slow-corner cells, all three thresholds, macros last
foreach vt {RVT LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_2111*.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Take the lane block as a hardened cell at the top, from its slow-corner model
# LANE_LIB and LANE_LEF name the block's views; without them the top is built with the lane as its RTL.
set lane_box [expr {[info exists ::env(LANE_LIB)] && $::env(LANE_LIB) ne ""}]
if {$lane_box} {
    read_liberty $::env(LANE_LIB)
}

# Read layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
if {$lane_box} {
    read_lef $::env(LANE_LEF)
}

# Restrict cells
# Weak drives crowd the routing. Flops are limited to DFFHQN, whose scan twin SDFH replaces it after the
# floorplan, and clock gates come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Keep registers as written so the netlist pairs with the RTL register by register
set_register_policy -unreset keep
set_keep_registers
set_design_rules -same_polarity

# Copy registers with many readers
# Stitching adds the scan link as one more reader of each register, so the copies aim at 31.
set_register_copies -max_fanout 31

# Keep unit borders for per-unit counts, optimising across them
set_keep_hierarchy -all -across

if {$lane_box} {
    read_rtl -top $top -blackbox dbf_lane_block $sources
} else {
    read_rtl -top $top $sources
}
read_sdc -read_dir /opt/signoff $sdc

# Keep the RTL's clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "keeping [llength $gates] clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $output_dir/stages
report_results > $output_dir/results.rpt
report_cell_usage -flat > $output_dir/cells.rpt
report_checks -path_count 20 > $output_dir/paths.rpt
write_netlist -flat -paths $output_dir/$top.v
write_hints $output_dir/hints

# List each register copy with its source
set file [open $output_dir/clones.csv w]
puts $file "copy,source"
set copies 0
set names [lmap cell [get_cells -hierarchical *_copy*] {string map {/ .} [get_full_name $cell]}]
foreach cell [lsort -dictionary $names] {
    if {[regexp {^(.*)_copy[0-9]+(\$_\w+)?$} $cell -> source]} {
        puts $file "$cell,$source"
        incr copies
    }
}
close $file
puts "listed $copies register copies"

# Count cells by unit, down to the second module instance of a path
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
    set parts [lrange [split [get_full_name $cell] ./] 0 end-1]
    set ends [lsearch -all -glob $parts u_*]
    set unit [expr {[llength $ends] ? [join [lrange $parts 0 [lindex $ends [expr {min(1, [llength $ends] - 1)}]]] /] : "top"}]
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}
set file [open $output_dir/units.csv w]
puts $file "unit,cells,area_um2"
foreach unit [lsort -dictionary [dict keys $counts]] {
    puts $file [format "%s,%d,%.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $file
