# Parasitics of the top from placement

set platform $::env(FLOW_HOME)/platforms/asap7
set layout $::env(DEF)
set spef $::env(SPEF)
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dbf_lane_block/views"}]
if {![file isfile $layout]} {
    puts "FAIL  cannot run: no layout $layout"
    exit 1
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Read the slow views, which the estimate needs for its pins only
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $lane_views/dbf_lane_block_ss.lib

# Read the layout with the lane blocks as macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $lane_views/dbf_lane_block.lef
puts "reading $layout"
read_def $layout

# Estimate the wires on the layers that the top routes on
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
puts "wrote $spef"
