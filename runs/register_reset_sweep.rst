Register accesses that rst_n meets (release 2.2's RTL)
======================================================

This record gives the one-off simulation behind the Handshake paragraph of ``doc/interface.rst`` (Register port) on the edges at which an access that ``rst_n`` meets can end. The bench was written for this run only and is not part of the project; nothing in ``make signoff`` or CI repeats it.

Setup
-----

The simulator ran the top's RTL of commit ``b189739`` (release 2.2's RTL) with the SRAM models of ``tb/macros`` and the cell models of the clock gates, as ``make xcheck`` lists them, with 4 threads. ``clk`` ran at 8.91 ns and ``reg_clk`` at 50 ns with the phase of ``tests/cases/reset_xcheck_tb.sv``. Each trial reads ``STATUS`` (0xF01): ``reg_req`` rises 1 ns after the edge before E, the edge that first samples it high, and ``rst_n`` falls at E + d and stays low for 228 ns. The bench counts the ``reg_clk`` edges from E to the one after which ``reg_ack`` is high and takes ``reg_error`` there. Between trials both domains leave reset and idle for 12 ``reg_clk`` cycles.

- Plain access: d from -200 to +260 ns in steps of 6.1 ns (76 trials).
- Back-to-back access: a first read ends normally at E-2, ``reg_req`` is sampled low at E-1 and high again at E; d from -95 to +260 ns in steps of 6.1 ns (59 trials), so ``rst_n`` always falls after the first read's ``reg_ack``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Access
     - Edge of ``reg_ack``
     - With ``reg_error``
     - Normal end
   * - plain
     - E
     - 17
     - 0
   * - plain
     - E+1, E+2, E+3
     - 8 each
     - 0
   * - plain
     - E+4
     - 9
     - 26
   * - back-to-back
     - E+1, E+2, E+3, E+4
     - 8 each
     - 0
   * - back-to-back
     - E+5
     - 9
     - 18

No access ended later than its normal end, and none ended normally at another edge. In the back-to-back case the sweep did not reach an error at E itself, because it starts after the first read's ``reg_ack``. By the RTL (``rtl/tsp_reg_port.sv``) a fall between the first read's last two edges lets that read end normally and refuses the next request at its first sample, so the range starts at E there too. That step rests on reading the RTL, not on this run.

Cause
-----

``tsp_reg_port`` answers a request with an error as soon as the ``clk`` domain's reset state, which ``reset_sync`` reports at once when ``rst_n`` falls, has passed the port's two-flop ``bit_sync``. It tests that state before the synchronized acknowledge, so the error can come at any edge from the first sample up to the edge of the normal end.
