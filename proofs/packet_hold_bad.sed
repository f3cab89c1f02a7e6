# Packet hold, bit 0 of the decrement inverted
s/^module dbf_frame_ctrl$/module dbf_frame_ctrl_mutant/
s/packet_hold <= packet_hold - 1'b1;/packet_hold <= (packet_hold - 1'b1) ^ 5'b00001;/
