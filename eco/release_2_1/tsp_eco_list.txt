# Release 2.1's list of last fixes, kept for reference; it runs as flow/tsp_eco_list.txt at commit 9cb7c1d
# Release 2.2's layout does not take it: run t1 of runs/release_2_2.rst stopped on its first pin, which that layout does not have
# Last fixes of the routed top, from sign-off's antenna and slew checks of its working build
# diode PIN COUNT: diodes beside a partition input, each raising the allowed met3 side ratio by about 174
# buffer PIN[,PIN] CELL X Y: a buffer at X Y um that takes the pins off their net
# resize PIN CELL: the cell of the pin takes another size
diode u_quarter0/vote_data[31] 7
resize clkbuf_9_12_0_clock_top102011/X sky130_fd_sc_hd__clkbuf_16
resize clkbuf_0__00859_/X sky130_fd_sc_hd__clkbuf_16
buffer clkbuf_2_3__f__00854_/A,clkbuf_2_4__f__00854_/A sky130_fd_sc_hd__clkbuf_16 600 330
