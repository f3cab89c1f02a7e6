# Spare word and classifier read drop left out at four lanes
s/^\(  localparam bit WRITE_SPARE = \)LUMA_LANES == BEAT_PIXELS;/\11'b0;/
