# Synthesis netlist of the start_in_config change

# The sign-off compares the patched layout register by register with this netlist: release 1.2's
# synthesis netlist with the patch's cells placed in it under the names of the spares they stand for.
# A new synthesis of the changed RTL copies its registers differently, so it pairs with the layout
# only through the equivalence run of the project (make equivalence).
source flow/dbf_top/setup.tcl
set output $build/eco_synth
file mkdir $output

# Read the views and release 1.2's synthesis netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $build/synth/$top.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the synthesis netlist"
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

# Place a cell of the spare's kind under the spare's name
# A spare flop is a scan flop, which synthesis does not use, so its cell here is the plain flop that the
# scan swap turns into it.
set plan [open $build/spare_clusters.txt]
set masters [dict create]
foreach line [lrange [split [string trim [read $plan]] \n] 1 end] {
    dict set masters [lindex $line 3] [lindex $line 4]
}
close $plan
set clock [pin_net {u_frame_ctrl.flags[7]$_DFF_P_} CLK]
proc take_spare {cluster role} {
    global db block masters clock
    set name ${cluster}_$role
    set master [string map {SDFHx1 DFFHQNx1} [dict get $masters $name]]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {[string match DFF* $master]} {
        [$inst findITerm CLK] connect $clock
    }
    puts "eco: $name ($master)"
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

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

# Apply the patch and write the netlist
source eco/start_in_config/patch.tcl
write_verilog $output/$top.v
