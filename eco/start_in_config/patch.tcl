# Patch for the start_in_config flag

# The patch is written on the nets of release 1.2 and on spare cells, which the caller provides with
# cell, pin_net, take_spare, connect, new_net and move_loads. The layout takes the spares of the
# release layout; the netlist of the change places new cells of the same names and kinds into release
# 1.2's synthesis netlist, whose cells and nets below have the same names.

# Name the base signals that the patch reads
# Frame control, with the update terms that the eight flags of release 1.2 share:
#   _4123_/Y              NOT (in_valid AND in_user[1]), the configuration beat at stage 1
#   beat_user[0]/QN       NOT in_user[0]
#   _1681_/Y              rst of frame control (rst[1])
#   _2670_/Y              launch of a status packet
#   _2679_/Y, _2680_/Y    NOT launch AND NOT rst, and its complement: status_flags holds
# Output unit:
#   launch_pipe[15]/QN    NOT status_beat[0]
#   launch_pipe[16]/QN    NOT status_beat[1]
#   rst[5]/QN             NOT rst of the output unit
#   _1425_/Y              m_axis_tdata[24]'s next value in release 1.2
set config_beat_n [pin_net _4123_ Y]
set user_0_n [pin_net {u_input.beat_user[0]$_DFF_P_} QN]
set frame_reset [pin_net u_frame_ctrl._1681_ Y]
set launch [pin_net u_frame_ctrl._2670_ Y]
set status_hold [pin_net u_frame_ctrl._2679_ Y]
set status_hold_n [pin_net u_frame_ctrl._2680_ Y]

set status_beat_0_n [pin_net {u_frame_ctrl.launch_pipe[15]$_DFF_P_} QN]
set status_beat_1_n [pin_net {u_frame_ctrl.launch_pipe[16]$_DFF_P_} QN]
set output_reset_n [pin_net {u_reset.rst[5]$_DFF_P_} QN]
set tdata_24_base [pin_net u_output._1425_ Y]

# Raise the flag in frame control, cluster spare_89
# new_flags[8] is a configuration beat (valid and TUSER[1]) with TUSER[0] at stage 1. The flag bit
# follows the other flags: cleared by reset and by a launch, else it collects new_flags[8].
set raise_n [new_net u_frame_ctrl.new_flags_8_n]
set gate [take_spare spare_89 or2_0]
connect $gate A $config_beat_n
connect $gate B $user_0_n
connect $gate Y $raise_n

set flags_8 [take_spare spare_89 flop_0]
set flags_8_n [new_net u_frame_ctrl.flags_8_n]
connect $flags_8 QN $flags_8_n

set clear_n [new_net u_frame_ctrl.all_flags_8_n_or_rst]
set gate [take_spare spare_89 ao21_0]
connect $gate A1 $flags_8_n
connect $gate A2 $raise_n
connect $gate B $frame_reset
connect $gate Y $clear_n

set flags_8_next [new_net u_frame_ctrl.flags_8_next]
set gate [take_spare spare_89 nor2_0]
connect $gate A $clear_n
connect $gate B $launch
connect $gate Y $flags_8_next
connect $flags_8 D $flags_8_next

# Copy the flag into the status register at a launch, cluster spare_89
set status_flags_8 [take_spare spare_89 flop_1]
set status_flags_8_n [new_net u_frame_ctrl.status_flags_8_n]
connect $status_flags_8 QN $status_flags_8_n

set status_flags_8_next [new_net u_frame_ctrl.status_flags_8_next]
set gate [take_spare spare_89 oai22_0]
connect $gate A1 $status_hold_n
connect $gate A2 $status_flags_8_n
connect $gate B1 $status_hold
connect $gate B2 $clear_n
connect $gate Y $status_flags_8_next
connect $status_flags_8 D $status_flags_8_next

# Put the flag on bit 24 of status beat 0, cluster spare_94
# Beat 1 carries status_segments[1][4] on bit 24 and wins over beat 0, as in the RTL, so the new term
# is gated by beat 1 and by the output unit's reset.
set beat_0_gate [new_net u_output.status_beat_1_n_and_rst_n]
set gate [take_spare spare_94 and2_0]
connect $gate A $status_beat_1_n
connect $gate B $output_reset_n
connect $gate Y $beat_0_gate

set beat_0_bit [new_net u_output.status_beat_0_and_flags_8]
set gate [take_spare spare_94 nor2_0]
connect $gate A $status_beat_0_n
connect $gate B $status_flags_8_n
connect $gate Y $beat_0_bit

set tdata_24_next [new_net u_output.m_axis_tdata_24_next]
move_loads $tdata_24_base $tdata_24_next
set gate [take_spare spare_94 ao21_0]
connect $gate A1 $beat_0_gate
connect $gate A2 $beat_0_bit
connect $gate B $tdata_24_base
connect $gate Y $tdata_24_next
