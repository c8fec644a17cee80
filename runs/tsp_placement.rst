Top level: closing placement
============================

The top was placed with the complete RTL (26,011 synthesized cells) and the partition's abstract and views of 627.90 x 508.64 um. With the plan's floorplan and placement, placement grew the netlist to 46,964 cells, the placed setup slack at ``ss_100C_1v60`` with ideal clocks was -1.17 ns, and the global route after placement overflowed on 18.3% of the die::

    Startpoint: u_input.slot[1]$_DFFE_PP_
    Endpoint: u_readout.bank_centre[247]$_DFFE_PP_
              -1.17   slack (VIOLATED)
    Total          1869216        737698           39.47%            12 / 19 / 43078
    [INFO GRT-9011] Tightest area (786.6, 814.2) (814.2, 841.8) um: 552% of what detailed routing can fill; 18.3% of the die is above 100%.

Diagnosis
---------

The added cells are buffers, 20,746 of them on 8,601 nets, or 2.4 a net. The placer's own timing-driven repair put in 17,388 (41.9% more cell area), repair_design 3,252 for slew and 106 for load, and the scan enable's tree holds 808. No single net or bus dominates: the long nets are everywhere, because the top's logic was spread over the whole free core. With the placer's repair left out, repair_design alone put in 11,354 buffers at the constraints' 0.5 ns slew limit, and 2,395 with the cells' own limit of 1.5 ns at this corner (a diagnostic run only), so about 9,000 buffers are the 0.5 ns limit on long wires. The vote copies add 398 buffers and the ports none.

The congestion report, grouped by region and by the registers at both ends of each net through the worst tiles, showed four causes:

- The window table (1280 flops of ``u_config``) settled west of the block, 1,000 um from the readout's banks that it loads, and the banks spread from channel A to the east stack. The table's 64-way muxes, the banks' load enables (309 nets, from ``u_input.slot`` to ``u_readout.bank_*``) and the compare's selects crossed the south band and the column gap.
- Channel A faces the upper west hit buffer, so its only way to the south band is the 40 um gap east of the road maps. The votes of pairs 0 and 1, the configuration bus and the register port's read data (89 nets, because the register port followed the configuration logic into the write channel, 1,000 um from its pins) all ran up that gap.
- The readout sat under the keep-out between the stacks, whose way up to the south band was two 40 um lanes beside the keep-out.
- The south band left 90 um between the keep-out and the block, where the vote bus to quarters 0 and 3 (326 nets) runs past the keep-out.

Vertical demand over the road maps and the upper west hit buffer, which only horizontal met5 crosses, came from nets whose cells had been placed on both sides of a macro.

Fix
---

The changes, in the order in which they were made, with the figures of each run. The first runs used a netlist of the top RTL from before its release (26,036 cells), and the congestion check kept the router's reserve of 0.2 on every layer without the layout tool's rule that keeps wires on their tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Overflow (tracks)
     - Die above capacity
     - Die (um)
   * - Plan layout
     - 48,705
     - 21.1%
     - -2.73
     - -213.6
     - 39,908
     - 17.1%
     - 2340 x 2370
   * - Column gap 80 um, east stack at the east edge and mirrored in x, hit buffers 1 and 2 in each other's places, south band 140 um
     - 45,529
     - 19.2%
     - -0.33
     - -1.3
     - 27,502
     - 11.1%
     - 2380 x 2370
   * - As above, readout, window table and their logic fenced into the corridor
     - 44,367
     - 18.9%
     - -1.38
     - -27.0
     - 12,222
     - 7.0%
     - 2380 x 2370
   * - As above, placer's repair not kept, fences released, repair_design and repair_timing
     - 42,649
     - 19.1%
     - 0.52
     - 0
     - 14,422
     - 4.8%
     - 2380 x 2370
   * - As above, merge, record and valid masks fenced too
     - 42,607
     - 18.8%
     - 0.74
     - 0
     - 10,103
     - 5.3%
     - 2380 x 2370
   * - As above, stack gaps kept free of cells
     - 41,370
     - 18.5%
     - 0.92
     - 0
     - 3,482
     - 3.1%
     - 2380 x 2370
   * - Complete RTL, as above
     - 41,530
     - 18.5%
     - 1.02
     - 0
     - 2,025
     - 1.4%
     - 2380 x 2370
   * - As above, scan pins of quarters 1 and 2 at the south corners
     - 41,819
     - 18.5%
     - 0.91
     - 0
     - 1,432
     - 1.5%
     - 2380 x 2370
   * - As above, south band 170 um
     - 41,772
     - 17.6%
     - 1.07
     - 0
     - 730
     - 0.7%
     - 2380 x 2420

Three tries were dropped. Fencing the configuration logic below the road maps sent the configuration bus, the road maps' read data and the table's writes up the column gap (16,573 tracks). Fencing each SRAM's write stage beside its write pins pulled pair 3's stubs across the band above the keep-out (3,786 tracks). A south band of 190 um gave 1,419 tracks against 730 at 170, so 170 was kept.

The congestion check now routes with the layout tool's rule that keeps met3 and met4 wires on their tracks, as the partition's routing does. That takes a third of met4's capacity, and the same placement then reads 1,708 tracks instead of 730.

.. list-table::
   :header-rows: 1

   * - Figure, complete RTL
     - Plan layout
     - Current build
   * - Die (um)
     - 2340 x 2370
     - 2380 x 2420
   * - Placed cells, without taps
     - 46,964
     - 41,772
   * - Buffers added by placement and repair
     - 20,746
     - 14,045
   * - Utilization of the core outside the macros
     - 20.5%
     - 17.6%
   * - Worst and total setup slack at ss_100C_1v60 (ns)
     - -1.17, -48.17
     - 1.07, 0
   * - Worst hold slack (ns)
     - 0.36
     - 0.37
   * - Overflow, reserve only (tracks)
     - 43,078 (18.3%)
     - 730 (0.7%)
   * - Overflow, reserve and on-track rule (tracks)
     - 56,412 (22.5%)
     - 1,708 (2.7%)

The H-tree and its tap report ran on the new placement at both corners. The four taps arrive within 1 ps of each other, at 2.90 ns (ss_100C_1v60) and 1.16 ns (ff_n40C_1v95), every ghost direction meets hold at the fast corner by 1.13 ns or more, and the static drop is 27.0 mV (1.50%) on each rail with the partitions at an estimated 110 mW. Early sign-off on the placed DEF passed lock, sdc, constrained, exceptions and placement.

Open
----

The remaining overflow lies in the lower half of the block's vertical channel, where pair 3's write data to ``u_hit_buffer3`` share 49 um with the candidates and read data of quarters 1 and 2, and at the keep-out's north-west corner, where the road maps' read data, the window table's result and the quarters' read data meet at ``u_config.response_rdata``. Both come from the RTL's structure:

- The window table lives in ``tsp_config`` but feeds only the readout, and its register read-back is a 64-way mux whose result is taken into the response register in the same cycle. Moving the table into ``tsp_readout``, with a registered read-back, would let the whole table and both of its muxes sit beside the banks, and only the write strobe, 6 address bits, 20 data bits and 20 read-back bits would cross to the configuration logic.
- ``tsp_vote`` takes phi from the hit buffer's write register, so that register is pulled between the road map's channel and the hit buffer, and for pair 3 the write data take the block's channel. Registering the 12 bits of phi in ``tsp_vote`` would let the write register sit beside its hit buffer.
- The 0.5 ns slew limit of the constraints applies to the whole design, while only the SRAM pins need it, and the SRAM views carry 0.5 ns as their own default. If sign-off holds the SRAM pins to that default, the design-wide limit can go, and the cells' own limit elsewhere would save about 9,000 buffers.

Not checked: routing, the timing of the placed top on extracted wires and with propagated clocks at both corners, and hold after repair at the fast corner. The floorplan check fails on two items that its table does not know yet: the orientations MY, MX and R180 of three hit buffers, and eleven chains whose first buffer is a ``bufbuf_8``, which its trace does not follow.
