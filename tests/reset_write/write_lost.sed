# Pattern write in flight dropped by the reset
s/assign memory_enable = read | pattern_write;/assign memory_enable = read | (pattern_write \& ~rst);/
