# Functional mode constraints

# Core clock
# The lane blocks take their gated clocks at their clock pins, and their own timing views carry the
# paths inside them, so nothing below names a pin inside a block.
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan_en low because the chains never shift in this mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Stream input from the scaler
set_input_delay {*}$outside -max 284 [get_ports s_axis_*]
set_input_delay {*}$outside -min 0 [get_ports s_axis_*]

# Reset
set_input_delay {*}$outside -max 355 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Stream output to the blender
set_output_delay {*}$outside -max 355 [get_ports m_axis_*]
set_output_delay {*}$outside -min 0 [get_ports m_axis_*]

# Scan chain ends, idle in this mode
set_input_delay {*}$outside -max 284 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 355 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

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
