# Register stages of the 8K120 pipeline

# Read the depths from the package
set channel [open rtl/dbf8k/dbf_pkg.sv]
set package [read $channel]
close $channel
foreach name {LUMA_LANES BEAT_PIXELS WINDOW_STAGE LANE_STAGES} {
    if {![regexp "localparam int $name = (\\d+);" $package -> value]} {
        puts "FAIL  cannot run: no $name in rtl/dbf8k/dbf_pkg.sv"
        exit 1
    }
    set depth($name) $value
}
set window_stage $depth(WINDOW_STAGE)
set result_stage [expr {$depth(WINDOW_STAGE) + $depth(LANE_STAGES)}]
set output_stage [expr {$result_stage + $depth(BEAT_PIXELS) / $depth(LUMA_LANES)}]

# Map a register name pattern to a stage, an expression or "outside"
# The expression may use $i, the last bit index of the name, and $s, the first group of the pattern. A
# packed array of stages is written flat from bit 0 at its first stage.
set stage_map {}
proc map_registers {pattern stage {reason ""}} {
    global stage_map
    lappend stage_map [list $pattern $stage $reason]
}

# Input registers at the west pins
map_registers {^u_input\.} 1

# Decoded beat, frame state, status bookkeeping and configuration decode
map_registers {^u_frame_ctrl\.(beat_\w+|frame_open|overrun|line_count|frame_lines|flags|frame_count|status_count|status_flags|packet_hold)(\[\d+\])?$} 2
map_registers {^u_config\.(packet_active|packet_drop|register_write|pattern_accept|write_address|write_data)(\[\d+\])?$} 2

# Markers beside the beat, indexed by stage
# The launch markers run two stages past the output registers for the later beats of a status packet.
map_registers {^u_frame_ctrl\.(accept_pipe|output_pipe|start_pipe|last_pipe|end_pipe|frame_start)\[\d+\]$} {$i}
map_registers {^u_frame_ctrl\.launch_pipe\[\d+\]$} {$i <= $output_stage ? $i : "outside"} \
    "status packet beat, after the output stage"
map_registers {^u_frame_ctrl\.phase_pipe\[\d+\]$} {3 + $i / 4}
map_registers {^u_frame_ctrl\.lane_half\[\d+\]$} {$window_stage + 1}

# Beat pipeline of the line buffer
map_registers {^u_linebuf\.stage_(valid|first_line)\[\d+\]$} {$i}
map_registers {^u_linebuf\.stage_line\[\d+\]$} {3 + $i / 6}
map_registers {^u_linebuf\.stage_word\[\d+\]$} {3 + $i / 5}
map_registers {^u_linebuf\.stage_phase\[\d+\]$} {3 + $i / 3}
map_registers {^u_linebuf\.stage_luma\[\d+\]$} {3 + $i / 40}
map_registers {^u_linebuf\.stage_chroma\[\d+\]$} {3 + $i / 20}

# Read cycle: stream positions, read flags, dither read and configuration writes
map_registers {^u_linebuf\.(next_word|next_word_back|next_phase)\[\d+\]$} 3
map_registers {^u_linebuf\.(luma_read_done|chroma_read_done)\[\d+\]$} 3
map_registers {^u_dither\.(luma_loaded|chroma_loaded|loaded_group)(\[\d+\])?$} 3
map_registers {^u_config\.(\w+_shadow|\w+_frame|pattern_low|pattern_write|pattern_address|pattern_data)(\[\d+\])?$} 3

# Crossbar registers in the macro channels
map_registers {^u_linebuf\.(luma_channel_port|chroma_channel_port|early_collect)\[\d+\]$} 4
map_registers {^u_dither\.(luma_entry|chroma_entry)\[\d+\]$} 4

# Classifier read of the line above, stage in the name
map_registers {^u_linebuf\.above_\w+_s(\d+)(\[\d+\])?$} {$s}

# Window: word registers, delay lines and classes
map_registers {^u_linebuf\.(luma_position|chroma_position|luma_class_word|chroma_class_word)\[\d+\]$} 5
map_registers {^u_linebuf\.g_word\[\d+\]\.(luma_word|chroma_word)\[\d+\]$} 5
map_registers {^u_linebuf\.u_window\.} 5
map_registers {^u_config\.(luma_tables|chroma_tables)\[\d+\]$} {$window_stage}

# Classifier, stage in the name where it has one
map_registers {^u_linebuf\.u_classify\.\w+_s(\d+)(\[\d+\])?$} {$s}
map_registers {^u_linebuf\.u_classify\.above_rest\[\d+\]$} 6
map_registers {^u_linebuf\.u_classify\.left_sample\[\d+\]$} 7
map_registers {^u_linebuf\.u_classify\.(half\d|segment_valid|segment_class)(\[\d+\])?$} 9
map_registers {^u_config\.(step_t\d|count_k)\[\d+\]$} 6

# Words behind the classifier and the class counts
map_registers {^u_linebuf\.(luma_collect|luma_class_collect|chroma_collect|chroma_class_collect)\[\d+\]$} 10
map_registers {^u_frame_ctrl\.(segment_count|status_segments)\[\d+\]$} 10

# Lane blocks, stage in the name, result at the last lane stage
# A register inside a lane copy is named with the copy's instance, a dot standing for the divider.
map_registers {^u_(?:luma|chroma)_lane\[\d+\]\.u_lane\.(?:g_tap\[\d+\]\.g_ring\.)?[a-z_]+_(\d+)\[\d+\]$} {$s}
map_registers {^u_(?:luma|chroma)_lane\[\d+\]\.u_lane\.result\[\d+\]$} {$result_stage}

# Dither entries and strength beside the lane results
map_registers {^u_dither\.(luma_dither|cb_dither|cr_dither)\[\d+\]$} {$result_stage}
map_registers {^u_config\.dither_strength\[\d+\]$} {$result_stage}

# Output stage
map_registers {^u_output\.m_axis_} {$output_stage}

# Registers outside the pipeline
map_registers {^u_reset\.} outside "reset pipeline from the pin"
map_registers {^u_frame_ctrl\.\w+_enable$} outside "clock-gate enable"
map_registers {^config_load_enable$} outside "clock-gate enable"
map_registers {^u_linebuf\.(luma_write_\w+|chroma_write_\w+|luma_bus_early|early_data|early_line|early_word|early_pending|spare_\w+)(\[\d+\])?$} outside \
    "write buffer and its spare word, which wait for a free macro cycle"

# Spare flops of both levels, which hold no state of the design until a change takes them
map_registers {^(u_(?:luma|chroma)_lane\[\d+\]\.u_lane\.)?spare_\d+_flop_\d+$} outside "spare flop, tied off"

# Find the spare flops in use
# A spare flop is in use once its data input has left its cluster's tie net. No change has taken one
# at either level, so a spare flop in use has no stage until the map names its register.
set spare_registers [dict create]
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"] {
    set name [get_full_name $cell]
    if {![regexp {(^|/)(spare_\d+)_flop_\d+$} $name -> divider cluster]} continue
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == D"]]
    if {![llength $net] || ![string match *${cluster}_tie_low [get_full_name $net]]} {
        dict set spare_registers [string map {/ .} $name] ""
        puts "spare flop $name in use"
    }
}

# Return {stage reason} for an instance name, with "outside" or "" as the stage where it has none
# Copies take the stage of their source, and spare flops in use that of their register.
proc register_stage {name} {
    global stage_map window_stage result_stage output_stage spare_registers
    set name [string map {\\ {} / .} $name]
    if {[dict exists $spare_registers $name]} {
        return [list "" "spare flop in use"]
    }
    regsub {\$_\w+$} $name {} name
    regsub {_copy\d+$} $name {} name
    set i -1
    regexp {\[(\d+)\]$} $name -> i
    foreach entry $stage_map {
        lassign $entry pattern stage reason
        set groups [regexp -inline $pattern $name]
        if {![llength $groups]} continue
        set s [lindex $groups 1]
        if {$stage ne "outside"} {
            set stage [expr $stage]
        }
        if {$stage ne "outside" && ($stage < 1 || $stage > $output_stage)} {
            return [list "" "stage $stage lies outside 1 to $output_stage"]
        }
        return [list $stage $reason]
    }
    return [list "" "no pattern"]
}
