# Loaded group mutant, read condition inverted
s/^module dbf_dither$/module dbf_dither_mutant/
s/^    if (read) begin$/    if (!read) begin/
