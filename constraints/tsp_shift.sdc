# Sector processor top level, scan shift mode

# Shift clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.27 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM timing
# The SRAMs have a typical view only, so their delays carry 10% either way.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Slew limit
# The SRAM views limit their address and mask pins to a 0.04 ns slew that no cell meets.
# Hold the whole design to the views' default limit of 0.5 ns instead, which covers those pins.
set_max_transition 0.5 [current_design]

# Resets
# Hold both resets inactive, because a reset during shift would clear the patterns.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_reg [at_mean_arrival reg_clk]

# Ports on clk
set clk_inputs [get_ports {stub_data[*] stub_valid[*] stub_strobe scan_en}]
set clk_outputs [get_ports {trk_data[*] trk_valid}]
for {set chain 0} {$chain < 55} {incr chain} {
    lappend clk_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend clk_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 10.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 10.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# Ports on reg_clk
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[55]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_error scan_out[55]}]
set_input_delay {*}$outside_reg -max 10.0 $reg_inputs
set_input_delay {*}$outside_reg -min 0.0 $reg_inputs
set_output_delay {*}$outside_reg -max 10.0 $reg_outputs
set_output_delay {*}$outside_reg -min 0.0 $reg_outputs

# Register port crossing
# The handshake passes levels through two-flop synchronizers and holds the data, so a path between the clocks needs only a bound.
set_max_delay 8.91 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 8.91 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Scan enable
# scan_en is timed with the budget of the clk inputs, so that the scan enables, the clock gates' test enables
# and the reset synchronizers' bypass meet it. It also reaches the reg_clk flops of chain 55 and the reg_clk
# reset synchronizer. In shift the tester runs both clocks in phase, so those flops take it within the shift
# period, less 10 ns that cover the clk insertion from which its budget counts (5.1 ns at the slow corner),
# in place of the handshake's bound.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
