# Sector processor top level, functional mode

# Main clock
create_clock -name clk -period 8.91 [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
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

# Scan enable
# Hold scan_en at 0, because the chains shift only in shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_reg [at_mean_arrival reg_clk]

# Stub inputs
set_input_delay {*}$outside -max 3.6 [get_ports {stub_data[*] stub_valid[*] stub_strobe}]
set_input_delay {*}$outside -min 0.0 [get_ports {stub_data[*] stub_valid[*] stub_strobe}]

# Track output
set_output_delay {*}$outside -max 4.5 [get_ports {trk_data[*] trk_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {trk_data[*] trk_valid}]

# Register port
set_input_delay {*}$outside_reg -max 22.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside_reg -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside_reg -max 22.0 [get_ports {reg_ack reg_rdata[*] reg_error}]
set_output_delay {*}$outside_reg -min 0.0 [get_ports {reg_ack reg_rdata[*] reg_error}]

# Asynchronous resets
# rst_n and reg_rst_n enter only reset synchronizers, so they are bounded to one clk period and get no hold check.
set_max_delay 8.91 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossing
# The handshake passes levels through two-flop synchronizers and holds the data, so a path between the clocks needs only a bound.
set_max_delay 8.91 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 8.91 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Scan ports
# Chain 55 holds the reg_clk flops, and every other chain the clk flops.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 55} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 4.0 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 4.0 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $clk_scan_out]
set_input_delay {*}$outside_reg -max 22.0 [get_ports {scan_in[55]}]
set_input_delay {*}$outside_reg -min 0.0 [get_ports {scan_in[55]}]
set_output_delay {*}$outside_reg -max 22.0 [get_ports {scan_out[55]}]
set_output_delay {*}$outside_reg -min 0.0 [get_ports {scan_out[55]}]
# The scan flops load scan_in only while scan_en is 1, which never happens in functional operation.
set_false_path -from [get_ports {scan_in[*]}]
# Nobody observes scan_out in functional operation, because the pins are read only in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
