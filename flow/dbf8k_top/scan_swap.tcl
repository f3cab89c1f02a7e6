# Scan flop swap

source flow/dbf8k_top/setup.tcl
open_stage 3_pdn

# Replace every plain flop by its scan twin of the same drive and threshold
# SDFH has the pins of DFFHQN plus SE and SI, so the flop keeps its name and nets. The scan inputs are
# joined when the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set swapped 0
foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops"

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        puts "plain flop left: [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain} {
    error "$plain flops have no scan twin"
}

global_connect
write_db $build/4_scan_swap.odb
