# Libraries, corners and parasitics of the 8K120 top

set top dbf8k_top
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$top"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dbf_lane_block/views"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc constraints/${top}_$mode.sdc
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# Read timing views at the slow, fast and typical corners
# The SRAM views exist at the typical corner only, so every corner takes them, with the wider derate of the SDC.
# The lane block takes its view of the same corner, or its slow view where it has none.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff tt}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    set lane_lib $lane_views/dbf_lane_block_$corner.lib
    if {![file exists $lane_lib]} {
        puts "lane block: no $corner view, the slow view stands in"
        set lane_lib $lane_views/dbf_lane_block_ss.lib
    }
    read_liberty -corner $corner $lane_lib
}

# Read layout views
proc read_layout_views {} {
    global platform lane_views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_256x256.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $lane_views/dbf_lane_block.lef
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

# Find the lane blocks, luma first, each list sorted by name
proc lane_blocks {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "dbf_lane_block" && [string match "u_${kind}_lane*" [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

# Count the sinks behind a pin, inside a lane block too
# A ring tap feeds its stage-6 pixel register and its subtractor, the centre tap its pixel register and
# eight subtractors, a centre copy eight subtractors and a table bit its stage-6 table register.
proc sinks_at {iterm} {
    if {[[[$iterm getInst] getMaster] getName] ne "dbf_lane_block"} {
        return 1
    }
    set name [[$iterm getMTerm] getName]
    if {[regexp {^taps\[([0-9]+)\]$} $name -> bit]} {
        return [expr {$bit / 10 == 4 ? 9 : 2}]
    }
    if {[string match centre_copies* $name]} {
        return 8
    }
    return 1
}

# Return the loads behind a net, through buffers and inverters, as pairs of pin and inversion
# The buffers and inverters passed on the way are appended to the list named by passed.
proc loads_behind {net inverted passed} {
    upvar $passed cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName] -> kind]} {
            lappend cells $inst
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[loads_behind $out [expr {$kind eq "BUF" ? $inverted : !$inverted}] cells]
            }
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}
