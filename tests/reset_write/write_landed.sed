# Pattern write of the first reset cycle let through
s/      pattern_write <= 1'b0;/      pattern_write <= pattern_accept \& write_address[0];/
