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
set_input_delay {*}$outside -max 140 [get_ports {taps* centre_copies*}]
set_input_delay {*}$outside -min 0 [get_ports {taps* centre_copies*}]
set_input_delay {*}$outside -max 330 [get_ports centre_table*]
set_input_delay {*}$outside -min 0 [get_ports centre_table*]
set_output_delay {*}$outside -max 520 [get_ports result*]
set_output_delay {*}$outside -min 0 [get_ports result*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
