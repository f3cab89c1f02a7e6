# Filter lane, scan shift mode

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan_en high because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chain inputs and outputs
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Lane ports, with their functional budgets
set_input_delay {*}$outside -max 181 [get_ports {taps[0] taps[10] taps[20] taps[30] taps[40] taps[50] taps[60] taps[70] taps[80] taps[90] taps[100] \
    taps[110] taps[120] taps[130] taps[140] taps[150] taps[160] taps[170] taps[180] taps[190] taps[200] taps[210] \
    taps[220] taps[230] taps[240] taps[250] taps[260] taps[270] taps[280] taps[290] taps[300] taps[310] taps[320]}]
set_input_delay {*}$outside -max 189 [get_ports {taps[1] taps[11] taps[21] taps[31] taps[41] taps[51] taps[61] taps[71] taps[81] taps[91] taps[101] \
    taps[111] taps[121] taps[131] taps[141] taps[151] taps[161] taps[171] taps[181] taps[191] taps[201] taps[211] \
    taps[221] taps[231] taps[241] taps[251] taps[261] taps[271] taps[281] taps[291] taps[301] taps[311] taps[321]}]
set_input_delay {*}$outside -max 200 [get_ports {taps[2] taps[12] taps[22] taps[32] taps[42] taps[52] taps[62] taps[72] taps[82] taps[92] taps[102] \
    taps[112] taps[122] taps[132] taps[142] taps[152] taps[162] taps[172] taps[182] taps[192] taps[202] taps[212] \
    taps[222] taps[232] taps[242] taps[252] taps[262] taps[272] taps[282] taps[292] taps[302] taps[312] taps[322]}]
set_input_delay {*}$outside -max 210 [get_ports {taps[3] taps[13] taps[23] taps[33] taps[43] taps[53] taps[63] taps[73] taps[83] taps[93] taps[103] \
    taps[113] taps[123] taps[133] taps[143] taps[153] taps[163] taps[173] taps[183] taps[193] taps[203] taps[213] \
    taps[223] taps[233] taps[243] taps[253] taps[263] taps[273] taps[283] taps[293] taps[303] taps[313] taps[323]}]
set_input_delay {*}$outside -max 203 [get_ports {taps[4] taps[14] taps[24] taps[34] taps[44] taps[54] taps[64] taps[74] taps[84] taps[94] taps[104] \
    taps[114] taps[124] taps[134] taps[144] taps[154] taps[164] taps[174] taps[184] taps[194] taps[204] taps[214] \
    taps[224] taps[234] taps[244] taps[254] taps[264] taps[274] taps[284] taps[294] taps[304] taps[314] taps[324]}]
set_input_delay {*}$outside -max 214 [get_ports {taps[5] taps[15] taps[25] taps[35] taps[45] taps[55] taps[65] taps[75] taps[85] taps[95] taps[105] \
    taps[115] taps[125] taps[135] taps[145] taps[155] taps[165] taps[175] taps[185] taps[195] taps[205] taps[215] \
    taps[225] taps[235] taps[245] taps[255] taps[265] taps[275] taps[285] taps[295] taps[305] taps[315] taps[325]}]
set_input_delay {*}$outside -max 269 [get_ports {taps[6] taps[16] taps[26] taps[36] taps[46] taps[56] taps[66] taps[76] taps[86] taps[96] taps[106] \
    taps[116] taps[126] taps[136] taps[146] taps[156] taps[166] taps[176] taps[186] taps[196] taps[206] taps[216] \
    taps[226] taps[236] taps[246] taps[256] taps[266] taps[276] taps[286] taps[296] taps[306] taps[316] taps[326]}]
set_input_delay {*}$outside -max 260 [get_ports {taps[7] taps[17] taps[27] taps[37] taps[47] taps[57] taps[67] taps[77] taps[87] taps[97] taps[107] \
    taps[117] taps[127] taps[137] taps[147] taps[157] taps[167] taps[177] taps[187] taps[197] taps[207] taps[217] \
    taps[227] taps[237] taps[247] taps[257] taps[267] taps[277] taps[287] taps[297] taps[307] taps[317] taps[327]}]
set_input_delay {*}$outside -max 274 [get_ports {taps[8] taps[18] taps[28] taps[38] taps[48] taps[58] taps[68] taps[78] taps[88] taps[98] taps[108] \
    taps[118] taps[128] taps[138] taps[148] taps[158] taps[168] taps[178] taps[188] taps[198] taps[208] taps[218] \
    taps[228] taps[238] taps[248] taps[258] taps[268] taps[278] taps[288] taps[298] taps[308] taps[318] taps[328]}]
set_input_delay {*}$outside -max 300 [get_ports {taps[9] taps[19] taps[29] taps[39] taps[49] taps[59] taps[69] taps[79] taps[89] taps[99] taps[109] \
    taps[119] taps[129] taps[139] taps[149] taps[159] taps[169] taps[179] taps[189] taps[199] taps[209] taps[219] \
    taps[229] taps[239] taps[249] taps[259] taps[269] taps[279] taps[289] taps[299] taps[309] taps[319] taps[329]}]
set_input_delay {*}$outside -min 0 [get_ports taps*]
set_input_delay {*}$outside -max 96 [get_ports centre_copies*]
set_input_delay {*}$outside -min 0 [get_ports centre_copies*]
set_input_delay {*}$outside -max 483 [get_ports centre_table*]
set_input_delay {*}$outside -min 0 [get_ports centre_table*]
set_output_delay {*}$outside -max 502 [get_ports result*]
set_output_delay {*}$outside -min 0 [get_ports result*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
