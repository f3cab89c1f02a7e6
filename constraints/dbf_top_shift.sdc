# Scan shift mode constraints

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

# Stream ports and reset, with their functional budgets
set_input_delay {*}$outside -max 284 [get_ports s_axis_*]
set_input_delay {*}$outside -min 0 [get_ports s_axis_*]
set_input_delay {*}$outside -max 355 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
set_output_delay {*}$outside -max 355 [get_ports m_axis_*]
set_output_delay {*}$outside -min 0 [get_ports m_axis_*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the memories' derate to 10% because they have a typical view only.
# A delay derate leaves their setup and hold checks as the view gives them, so the checks are
# raised by 10% with a check derate of their own.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]
