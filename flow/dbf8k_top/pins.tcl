# Pin placement

source flow/dbf8k_top/setup.tcl
open_stage 1_floorplan

# Find the band between the north and south memory rows
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set band_bottom 0
set band_top [expr {[[$block getDieArea] yMax] / $unit}]
foreach inst [$block getInsts] {
    if {![string match fakeram7* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set lower [expr {[$box yMin] / $unit}]
    set upper [expr {[$box yMax] / $unit}]
    if {$lower == 0} {
        set band_bottom [expr {max($band_bottom, $upper)}]
    } elseif {$lower < $band_top} {
        set band_top $lower
    }
}
set band_bottom [expr {$band_bottom + 2.0}]
set band_top [expr {$band_top - 2.0}]
puts "pin band from $band_bottom to $band_top um"

# Place stream input and scan inputs on the west edge in the band
set_io_pin_constraint -pin_names [get_ports {s_axis_* scan_in*}] -region left:$band_bottom-$band_top

# Place stream output and scan outputs on the east edge in the band
set_io_pin_constraint -pin_names [get_ports {m_axis_* scan_out*}] -region right:$band_bottom-$band_top

# Place clock, reset and scan enable at the south-west corner on M5
# They cross the corner memory on M5 and above, which its obstruction leaves free.
set x 4.0
foreach port {core_clk core_rst_n scan_en} {
    place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + 2.0}]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
write_db $build/2_pins.odb
