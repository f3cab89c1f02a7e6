# Filter lane, functional mode

# Core clock
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan_en low because the chains never shift in this mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# The timing views are written from a copy without these lines, because the model would count the
# clock port's driving cell into every arc and the top would clock the lane early by its delay.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
# These are first budgets from the 8K60 part's placed timing. They are replaced from the top's placed
# timing once the top has its six lanes placed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Window taps and centre copies from the window registers
# A window register drives each port directly at one lane pass: about 60 ps of clock to output at SS,
# and up to 80 um of wire at the top (about 50 ps), with 30 ps of margin.
set_input_delay {*}$outside -max 140 [get_ports {taps* centre_copies*}]
set_input_delay {*}$outside -min 0 [get_ports {taps* centre_copies*}]

# Range-weight table from the class select at the top
# The class register drives a four-way table select common to the lanes of one kind. Only table_6
# reads the port inside, so the top gets the larger share of the period.
set_input_delay {*}$outside -max 330 [get_ports centre_table*]
set_input_delay {*}$outside -min 0 [get_ports centre_table*]

# Result to the output stage
# The 8K60 part's stage 14, from the lane result register to the output registers, needed 631 ps at SS,
# of which about 100 ps was the lane register's clock to output and its wire. The output logic and setup
# get 520 ps, and the block keeps 168 ps for its register and port buffer.
set_output_delay {*}$outside -max 520 [get_ports result*]
set_output_delay {*}$outside -min 0 [get_ports result*]

# Scan chain ends, idle in this mode
set_input_delay {*}$outside -max 140 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 355 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
