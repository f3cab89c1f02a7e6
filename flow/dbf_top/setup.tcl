# Libraries, corners and parasitics

set top dbf_top
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$top"}]
set sdc constraints/${top}_func.sdc
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read timing views at the slow, fast and typical corners
# The SRAM views exist at the typical corner only, so every corner takes them, with the wider derate of the SDC.
define_corners ss ff tt
foreach {corner tag} {ss SS ff FF tt TT} {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# Route signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry the chip grid
set signal_layers M2-M7
set clock_layers M4-M7

# Bar weak drives, which crowd the routing, and cells without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}

# Open the database of an earlier stage with its constraints and wire values
proc open_stage {name} {
    global build sdc platform signal_layers clock_layers
    read_db $build/$name.odb
    read_sdc $sdc
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
