Top level: first routing
========================

The top was taken from its placement through the H-tree, the trees of its own registers, global routing with repair, detailed routing, a timing ECO stage and the final database to GDS (``make final-tsp gds-tsp``). The whole flow takes about three minutes on 8 threads, so every change below was judged on a complete run. Figures are from the last run, on the RTL of commit ``9f503e4`` and the partition of commit ``240a972``. They rest on the SRAMs' typical-only views with 10% derates, so they are estimates.

Global route overflow
---------------------

With the placement flow's reserve of 0.2 on every layer, the first global route overflowed on 965 edges and the stage stopped. The report and the congestion picture put the edges in the 25 um gap between the upper west hit buffer and the keep-out, which is the only way north on met1 to met4 west of the keep-out::

    Total          1866117        615896           33.00%             6 /  6 / 965
    [INFO GRT-9011] Tightest area (1324.8, 1007.4) (1352.4, 1035.0) um: 309% of what detailed routing can fill

Three changes cleared it, each judged at global route:

- The keep-out's clearance from the west stack went from 20 to 45 um, which makes the die 2420 um wide (``doc/floorplan.rst``, Keep-out). With no reserve this alone left 0 edges on the placement of that run, where the 25 um gap had left 15.
- The reserve went to 0.0, as in the partition. A reserve of 0.1 left 384 edges at the west stack's corner.
- Soft blockages keep the placer out of the gap beside the keep-out, a 20 um ring round it and the north mouth of the column gap. Without them the readout was packed up to the keep-out's edges and the rerouting after repair overflowed again on 757 edges there (308 gcells in its report).

The first global route may now end with a few edges over, which the rerouting after repair must clear. The detailed routing stage refuses a global route that still overflows.

.. list-table::
   :header-rows: 1

   * - Run
     - Keep-out clearance
     - Reserve
     - Blockages by the keep-out
     - Overflow, first route
     - Overflow after repair
   * - 1
     - 25 um
     - 0.2
     - none
     - 965
     - stopped
   * - 2
     - 25 um
     - 0.0
     - none
     - 15
     - not run
   * - 3
     - 49 um
     - 0.0
     - none
     - 0
     - 757
   * - 4
     - 49 um
     - 0.0
     - gap, ring
     - 0
     - 4 (column gap mouth, west strip)
   * - 5 (last)
     - 49 um
     - 0.0
     - gap, ring, column gap mouth
     - 0
     - 0

Run 4 was also routed in detail as a trial, from its 4 remaining edges. It ended with 0 violations after five passes, and its final setup slack was -0.002 ns, so its only purpose was to see the router's time and the timing after extraction.

Register port paths
-------------------

At global route the worst paths ran from the held request of the register port through the read mux to ``u_config.response_rdata``: -2.1 ns through the window table's mux, which is spread over the readout, and -2.9 ns through the pair select of the road-map read data, held far from the road maps. The address is held for the whole four-step access, so the window-table and shift-table read data now pass a register each, and the read source is decoded into registers in the first step. Flat timing then found the shift-table write data from the same held request at -0.080 ns into quarter 2, which the top with the partition's timing view did not see. It now has a register of its own beside the write strobe.

Partition output slew
---------------------

The first complete run had 86 slew violations at ``ss_100C_1v60``, at the partitions' candidate, shift-table and ghost outputs and at the buffers behind them (0.77 ns against the top's 0.5 ns). The partition's view gave 0.72 ns at no load, because nothing held its outputs to a limit. The partition's constraints now set 0.5 ns on its outputs, and its view gives 0.05 ns at small loads.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Setup, ``func`` at ``ss_100C_1v60``
     - +0.673 ns (top with the partition views), +0.473 ns (flat)
     - ``make final-tsp``, ``make flat-timing``
   * - Hold, ``ff_n40C_1v95``
     - +0.064 ns (``func``), +0.050 ns (``shift``, flat)
     - same
   * - Slew, capacitance and fanout violations
     - 0
     - ``make final-tsp``
   * - Global-route overflow, router violations, antenna violations
     - 0, 0, 0
     - ``build/tsp/eco/route.txt``
   * - Insertion delay, skew over 18,976 main-clock flops of both levels
     - 5.729 ns, 0.336 ns at ``ss_100C_1v60``
     - ``make targets``
   * - Tap arrivals
     - within 1 ps at both corners
     - same
   * - Worst ghost hold
     - +1.027 ns at ``ff_n40C_1v95``
     - same
   * - Hold cells
     - 379 cells, 0.73% of the cell area
     - ``build/tsp/final/layout.txt``
   * - Static drop at the partitions, top level alone
     - 27.45 mV (1.53%) on VDD, with 110 mW assumed for each partition
     - ``make ir-tsp``

The ECO stage (``flow/tsp_eco.tcl``) found nothing to repair in the last run: its extracted setup slack was +0.679 ns before and after. In the trial of run 4 it took the worst setup slack from -0.002 to +0.082 ns with no router violation.

Review findings in the layout
-----------------------------

The congestion reports of runs 4 and 5 and the routed picture (``tsp_routed.png``) were read for the review's floorplan findings. The road maps' port-0 strips and channels (R6) show no overflow after repair. The column gap beside the west stack, which carries the read addresses, was the last place to overflow (run 4, 3 edges at its north mouth) and is clear with the mouth blocked. The clock lane (R7) holds the trunk on met4 and met5 and showed no marker in any run. The stub pins on the west edge (R9) gave 1 edge over in the west strip beside road map 1 in runs 4 and 5 after the first route, which the rerouting cleared. Sign-off of the routed top has not been run yet.
