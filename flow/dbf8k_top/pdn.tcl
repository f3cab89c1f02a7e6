# Power grid

source flow/dbf8k_top/setup.tcl
open_stage 2_pins

# Join supply pins to the rails
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# M1 and M2 follow the rows, M5 and M6 form the mesh, M7 straps lead up to the chip grid on M8 and M9.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0

# Connect the layers
# The cut pitches keep the stacked vias of M6 to M9 at the spacing that the rule deck asks for.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the memories' M4 supply pins to the M5 mesh above them
define_pdn_grid -name memories -macro -cells {fakeram7_256x256 fakeram_256x64} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Join the lane blocks' M5 straps from M6
# The blocks route on M2 to M5 and bring their supplies up as M5 straps, so their grid has no M5 of
# its own: an M5 stripe over a block would short its straps. M6 stripes cross each block and land on
# its straps, and the M7 straps of the core grid above take them.
define_pdn_grid -name lanes -macro -cells dbf_lane_block -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Check that no M5 stripe of the top crosses a lane block, and that M6 lands on every block's straps
set block [ord::get_db_block]
set lanes [concat [lane_blocks luma] [lane_blocks chroma]]
set crossings 0
set landings [dict create]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            foreach inst $lanes {
                set outline [$inst getBBox]
                if {[$box xMin] >= [$outline xMax] || [$box xMax] <= [$outline xMin]
                        || [$box yMin] >= [$outline yMax] || [$box yMax] <= [$outline yMin]} continue
                if {[$box isVia] && $layer eq "M5"} {
                    dict incr landings "[$inst getName] [$net getName]"
                } elseif {![$box isVia] && $layer eq "M5"} {
                    incr crossings
                }
            }
        }
    }
}
if {$crossings} {
    error "$crossings M5 shapes of the top's grid cross a lane block"
}
foreach inst $lanes {
    foreach net {VDD VSS} {
        set count [expr {[dict exists $landings "[$inst getName] $net"] ? [dict get $landings "[$inst getName] $net"] : 0}]
        if {$count == 0} {
            error "no via joins the M6 grid to the $net straps of [$inst getName]"
        }
        puts "[$inst getName]: $count vias from M6 to its $net straps"
    }
}
puts "no M5 shape of the top's grid crosses a lane block"

write_db $build/3_pdn.odb
