# Layout and timing views

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set layout [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}]
if {$corner ni {SS TT FF}} {
    puts "FAIL  corner '$corner' is none of SS, TT and FF"
    exit 1
}
if {![file isfile $layout]} {
    puts "FAIL  cannot run: no layout '$layout' (set DEF)"
    exit 1
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Read the corner's cell and memory views
# The memories have a typical view only, which serves every corner with the wider derate of the constraints.
puts "reading the $corner views"
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Read the layout, a DEF or a database that the same tool wrote
puts "reading $layout"
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_256x256.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_def $layout
}
set block [ord::get_db_block]

# Read parasitics, failing when the file is missing
proc read_parasitics {file} {
    if {![file isfile $file]} {
        puts "FAIL  cannot run: no parasitics '$file'"
        exit 1
    }
    puts "reading $file"
    read_spef $file
}
