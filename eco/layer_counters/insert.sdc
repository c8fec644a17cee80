# Layer counters, inserted logic: synthesis constraints

# Clock
# The logic is built for 5.0 ns, against the block's 8.91 ns, because the layout can only size and
# buffer it once it is inserted, and the accept bits travel up to a millimetre to the counters.
create_clock -name clk -period 5.0 [get_ports clk]

# Ports
# The inputs come from registers of release 1.0 up to a millimetre away, and the outputs feed the
# next-state logic in front of the response registers.
set_input_delay 2.0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 1.0 -clock clk [all_outputs]
