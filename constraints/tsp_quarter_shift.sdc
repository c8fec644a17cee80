# Phi-quarter partition, scan shift mode

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Reset
# Hold rst_n inactive, because a reset during shift would clear the patterns.
set_case_analysis 1 [get_ports rst_n]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# Hold the outputs to the top level's slew limit of 0.5 ns, which the partition's timing view carries
# to the top. Without it some candidate outputs left the partition at 0.77 ns.
set_max_transition 0.5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
# scan_en is timed like the other inputs, so that the shift enables and the clock gates' test enables meet its budget.
set timed_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
