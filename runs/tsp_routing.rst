Top level: first routing
========================

The top was taken from its placement through the H-tree, the trees of its own registers, global routing with repair, detailed routing, a timing ECO stage and the final database to GDS (``make final-tsp gds-tsp``). The whole flow takes about three minutes on 8 threads, so every change below was judged on a complete run. Figures are from the last run, on the RTL of commit ``3a9471b`` and the flow of commit ``1ee36b9``. They rest on the SRAMs' typical-only views with 10% derates, so they are estimates.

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

Sign-off findings
-----------------

The first sign-off run of the routed top without the function group (``signoff run signoff/tsp.toml --only logic,timing,layout,decks,levels``) found five faults that the flow's own reports had not shown:

- 298 ports met logic with no buffer between. The top's placement now buffers its ports, as the partition's does.
- 107 slew misses of up to 1.08 ns at ``ss_100C_1v60`` on constant nets: the partitions' ``quarter_id`` pins and the unused bits of the vote and shift-table buses, driven across the die from two tie cells through buffers. The timer gives a constant no slew, so no repair saw them. Every constant load now has a tie cell of its own beside its pin (234 of them, ``flow/ties.tcl``). The partition had the same fault at ``cand_data[4]`` (0.89 ns), mended in the same way.
- 86 slew misses at the partitions' candidate, shift-table and ghost outputs, with 0.72 ns at no load in the partition's view. The partition's constraints now hold its outputs to 0.5 ns.
- Three antenna faults at partition inputs (ratios of 888, 1313 and 3443 against 400 and 2774). The antenna repair does not add the pins' areas from the abstract, so every partition input that the top drives now gets a diode (856).
- Two unconstrained endpoints, ``u_config.shift_read[3]`` and ``[7]``, behind partition outputs that are tied and so have no timing arc. The register now holds only the shift fields. The same run listed 134 clock-domain crossings, which ``signoff/tsp.toml`` now names with their schemes.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Setup, ``func`` at ``ss_100C_1v60``
     - +0.354 ns with the partitions' views, +0.354 ns flat
     - ``make final-tsp``, ``make flat-timing``
   * - Hold, ``ff_n40C_1v95``
     - +0.107 ns with the views (``shift``), +0.082 ns flat (``shift``)
     - same
   * - Slew, capacitance and fanout violations
     - 0
     - ``make final-tsp``
   * - Global-route overflow, router violations, antenna violations
     - 0, 0, 0
     - ``build/tsp/eco/route.txt``
   * - Insertion delay, skew over 18,976 main-clock flops of both levels
     - 5.495 ns, 0.244 ns at ``ss_100C_1v60``
     - ``make targets``
   * - Tap arrivals
     - within 1 ps at both corners
     - same
   * - Hold cells
     - 319 cells, 0.58% of the cell area
     - ``build/tsp/final/layout.txt``
   * - Static drop, both levels added
     - 1.53% on each rail, with 110 mW assumed for each partition
     - ``make targets``

The ECO stage (``flow/tsp_eco.tcl``) found no setup miss to repair in the last run, and mended the slew of held nets. In the trial of run 4 it took the worst setup slack from -0.002 to +0.082 ns with no router violation.

Review findings in the layout
-----------------------------

The congestion reports of runs 4 and 5 and the routed picture (``tsp_routed.png``) were read for the review's floorplan findings. The road maps' port-0 strips and channels (R6) show no overflow after repair. The column gap beside the west stack, which carries the read addresses, was the last place to overflow (run 4, 3 edges at its north mouth) and is clear with the mouth blocked. The clock lane (R7) holds the trunk on met4 and met5 and showed no marker in any run. The stub pins on the west edge (R9) gave 1 edge over in the west strip beside road map 1 in runs 4 and 5 after the first route, which the rerouting cleared. 
