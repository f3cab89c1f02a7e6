# Early write of macro 6 never dropped
s/(early_pending & (LUMA_MACROS'(1) << stage_line\[9\]\[5:3\])) != '0$/(early_pending \& (LUMA_MACROS'(1) << stage_line[9][5:3]) \& 8'b1011_1111) != '0/
