# Phi-quarter partition, functional mode, release 1.2 budgets

# Main clock
create_clock -name clk -period 8.91 [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
# Hold scan_en at 0, because the chains shift only in shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# Hold the outputs to the top level's slew limit of 0.5 ns, which the partition's timing view carries
# to the top. Without it some candidate outputs left the partition at 0.77 ns.
set_max_transition 0.5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Votes from the top's vote register
set_input_delay {*}$outside -max 6.0 [get_ports {vote_data[*] vote_start}]
set_input_delay {*}$outside -min 0.0 [get_ports {vote_data[*] vote_start}]

# Registered reset from the top
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Configuration bus
# Raised from 4.0 ns, since the routed tops take up to 4.453 ns (doc/partition_budgets.rst).
set_input_delay {*}$outside -max 4.65 [get_ports {cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_write cfg_addr[*] cfg_wdata[*]}]
# Raised from 4.0 ns, since the routed tops take up to 5.452 ns.
set_output_delay {*}$outside -max 6.15 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]

# Quarter number, tied to constants at the top
set_input_delay {*}$outside -max 0.5 [get_ports {quarter_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {quarter_id[*]}]

# Candidates to the top's capture registers
# Raised from 5.0 ns, since the routed tops take up to 5.332 ns.
set_output_delay {*}$outside -max 5.75 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cand_valid cand_data[*]}]

# Ghost exchange with the neighbor quarters
# The negative minimum at the inputs covers the clock skew between two quarters at the fast corner.
set_output_delay {*}$outside -max 4.6 [get_ports {ghost_a_out[*] ghost_b_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ghost_a_out[*] ghost_b_out[*]}]
set_input_delay {*}$outside -max 4.6 [get_ports {ghost_a_in[*] ghost_b_in[*]}]
set_input_delay {*}$outside -min -0.5 [get_ports {ghost_a_in[*] ghost_b_in[*]}]

# Scan ports
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
# The scan flops load scan_in only while scan_en is 1, which never happens in functional operation.
set_false_path -from [get_ports {scan_in[*]}]
# Nobody observes scan_out in functional operation, because the pins are read only in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
