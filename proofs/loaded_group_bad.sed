# Loaded group taken from the current beat
s/^module dbf_dither$/module dbf_dither_mutant/
s/loaded_group <= read_group;/loaded_group <= beat_index[3:2];/
