SHIFT writes, the scan enable's timing and the partition laid out again (release 2.2)
=====================================================================================

Release 2.2 mends a hazard of the partition's triplet step, times ``scan_en`` in shift, and lays out the partition and the top again. This record gives the cause of the hazard, the layout runs that led to the release and what failed on the way. Every run used the working build with 8 threads, from the sources of the commit named, and the figures are those of the flow's own routed timing or of the sign-off command's checks as stated.

The hazard
----------

A ``SHIFT`` write during an event could lose or double a track at a quarter boundary. The triplet registers of each partition formed the confirmed roads from the live shift table in every cycle. Ghost removal at +8 took the partition's own edge columns from the computation of +7 and the neighbor's copy, which the neighbor registers once more, from that of +6. An entry that changed at the edge between +6 and +7 was therefore judged with its old value on one side of the boundary and its new value on the other, and the two quarters disagreed about one run of roads. With P = 16, roads at bins 47 and 48 and quarter 2's Pt bin 6 written from 0,0,0 to -2,-2,-2 with ``reg_req`` sampled at +2, the event header was ``0x4390010000000000`` (no track) where one track at bin 47 or 48 was legal. The opposite change gave two tracks.

The registers now load once per event, at the end of +6, and hold until the next one (``rtl/quarter_triplet.sv``, ``rtl/tsp_quarter.sv``), so every partition takes each entry as it stands in +6. The pipeline's cycle counts are unchanged: both locked benches pass with the header at +20 and the last word at +46. The bench ``tests/cases/shift_write_tb.sv`` (``doc/checks.rst``, SHIFT writes during an event) sweeps the write across -8 to +12 in 12 cases over the three boundaries. On the mended RTL every record is the new value's up to +1 and the old value's from +2. On a copy whose registers load in every cycle it fails at +2 in all 12 cases::

    shift write: case 9 q2/q3 two roads, 0x816 from 0x000 to 0x666: 21 points, old 10, new 10, other 1; new -8 to +1, other +2, old +3 to +12
    BENCH FAIL first mismatch: case 1 (q0/q1 two roads, 0x806 from 0x000 to 0x666), sweep point +2: got tracks at none, word +19 4004010000000000; legal tracks at 15, word 4004810000000000 (old value), or at 16, word 4004810000000000 (new value)

The enable adds 436 cells to the partition's synthesis (21,301 against 20,865). The held registers also toggle less, and the partition's power on the sign-off workload fell from 11.277 to 10.921 mW a copy.

The scan enable
---------------

Both shift constraints held ``scan_en`` at 1 by case analysis and then gave it a 10 ns input delay, which constrains nothing. The case analysis is gone, so ``scan_en`` is timed like the other ``clk`` inputs at both levels. The first constraints also gave it the same budget against ``reg_clk`` and cut its mixed launches with ``set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]`` and the reverse. Sign-off refused both::

    fail crossings/shift: clk to reg_clk: no bound on the paths to u_reg_port.armed$_DFFE_PP_/D, u_reg_port.armed$_DFFE_PP_/SCE and 90 more; reg_clk to clk: no bound on the paths to g_pair[0].u_vote.lookup_done$_DFF_P_/D, g_pair[0].u_vote.lookup_done$_DFF_P_/SCE and 7294 more
    fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at constraints/tsp_shift.sdc:75, set_false_path at constraints/tsp_shift.sdc:76

``scan_en`` now has its budget against ``clk`` only, and its paths into the ``reg_clk`` flops take a 30 ns bound in place of the handshake's 8.91 ns. Sign-off takes an input under a maximum delay as asynchronous, so ``signoff/tsp.toml`` lists it as a static crossing in shift. Flat timing's new class ``scan_enable`` gives 7.498 ns setup at ``ss_100C_1v60`` (``scan_en`` to ``u_reg_port.reg_rdata[28]`` through the ``reg_clk`` reset bypass, under the 30 ns bound) and 0.118 ns hold at ``ff_n40C_1v95`` (to the scan enable of a readout flop) across both levels, and 25.282 and 0.163 ns on the partition alone.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - q1
     - mended RTL, ``scan_en`` free in the partition's shift constraints, release 1.0's budgets in the flow
     - routed, +0.474 ns setup at ss, +0.081 ns hold at ff (flow)
   * - q2
     - release 1.2's budgets in the flow
     - routed, +0.477 ns and +0.109 ns; sign-off's goals failed, ``die_area_um2: 3.2226e+05 (at most 3.194e+05)``, because the floorplan sized the core from the larger synthesized area
   * - q3
     - core frozen at 1343 sites by 183 rows, release 1.0's outline of 627.90 x 508.64 um
     - routed, +0.407 ns and +0.077 ns (flow); ``SIGNOFF PASS`` for ``tsp_quarter`` and ``tsp_quarter_budgets`` (28 checks each), setup +0.543 and +0.485 ns, hold +0.074 ns
   * - t1
     - top on q2, release 2.1's list of last fixes
     - stopped in the ECO stage: ``no pin clkbuf_9_12_0_clock_top102011/X``
   * - t2
     - the list emptied
     - routed; sign-off: slew over at 4 pins of the ``reg_clk`` tree (0.518 ns), and the constrained and exceptions failures above
   * - t3
     - ``scan_en`` with the 30 ns bound
     - the route stage refused ``the global routes overflow on 1 gcell edges``: the last reroute had ended clean and stored no marker, and the report held the earlier route's marker at the reserved met2 strip (745 to 752 um, 883 to 890 um)
   * - t4
     - the global route's markers cleared before each route
     - routed and clean; hold -0.084 ns at ff after a list fix whose place was read at half scale from the DEF
   * - t5
     - top on q3
     - stopped in the ECO stage on a pin of t4's list
   * - t6
     - the list emptied
     - routed; sign-off: antenna ratio 767 against 400 on met4 at ``u_road_map1.u_macro/addr0[1]``, slew over at the five loads of ``clknet_0__00855_`` (up to 0.528 ns)
   * - t7
     - four diodes beside that pin, a clkbuf_16 in front of three of the loads
     - electrical passed; the antenna ratio stayed at 767, since sign-off did not count the diodes there
   * - t8
     - a buf_2 at the SRAM pin in place of the diodes
     - antenna, electrical and slack passed (setup +0.133, hold +0.045 ns); the whole sign-off then failed ``clocks``: 166 ps of clock slew at ``tt_025C_1v80`` on ``u_hit_store.write_data[99]`` and one more pin, against 150
   * - t9
     - a clkbuf_4 in front of that clock pin
     - legalization left it 190 um off the net's path, which delayed the flop's clock by about 0.7 ns: hold -0.076 ns at ff
   * - t10
     - a clkbuf_8 midway along the 500 um leaf net
     - flow hold +0.040 ns at ff, setup +0.037 ns at ss; ``SIGNOFF PASS`` for all three levels with ``--record`` (top setup +0.142, hold +0.027 ns). The clean ``make signoff`` of ``aa8aafd`` then failed only ``make targets``: the clkbuf_8 in series clocked ``u_hit_store.write_data[99]`` last, at 5.930 ns, so the skew was 0.913 ns against 0.8 (``skew_func_ss_100C_1v60``), and the top's drop analysis still loaded each partition with release 2.1's 11.3 mW against the measured 10.921 (``ir_partition_power``)
   * - t11
     - the clkbuf_8 beside the flop as a new leaf, driven from ``clknet_2_1__f__00858_``, whose route passes there; each partition at 10.93 mW in the drop analysis
     - the release's layout: skew 0.686 ns at ss, ``make targets`` passed; ``SIGNOFF PASS`` for ``tsp`` with ``--record`` (setup +0.144, hold +0.045 ns, 155.507 mW); the clean run in section Release figures

The list of last fixes (``flow/tsp_eco_list.txt``) belongs to this layout, as release 2.1's did to its own. Its kind ``leaf`` is new in t11: a buffer that takes the pins off their leaf net and is driven by that leaf buffer's own input net, so the pins gain no stage of delay.

Release figures
---------------

The release's figures come from the clean ``make signoff`` of ``46e11db`` (``runs/signoff_clean.rst``, Release 2.2), which gave ``SIGNOFF PASS`` for ``tsp_quarter``, ``tsp`` and ``tsp_quarter_budgets`` (29, 31 and 29 checks) and passed all 29 project checks in 59 minutes. Its figures equal those of run t11 in the working build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
     - Source
   * - Partition setup and hold slack (ns)
     - +0.442, +0.086 (release 1.0's layout)
     - +0.543, +0.074
     - whole sign-off of ``tsp_quarter``
   * - Partition setup slack against release 1.2's budgets (ns)
     - +0.247
     - +0.485
     - whole sign-off of ``tsp_quarter_budgets``
   * - Top setup and hold slack with the partition's views (ns)
     - +0.445, +0.063
     - +0.144, +0.045
     - whole sign-off of ``tsp``
   * - Flat setup and hold slack across both levels (ns)
     - +0.380, +0.073
     - +0.037, +0.041
     - ``make flat-timing``
   * - Least margin to a partition max budget (ns)
     - 0.340, configuration inputs of ``u_quarter2``
     - 0.137, vote inputs of ``u_quarter2``
     - ``make flat-timing``
   * - Insertion delay and skew over all ``clk`` flops, ``ss_100C_1v60`` (ns)
     - 5.738, 0.566
     - 5.703, 0.686
     - ``make targets``
   * - Power on the sustained workload (mW)
     - 157.370
     - 155.507
     - whole sign-off of ``tsp``
   * - Partition power a copy (mW)
     - 11.277
     - 10.921
     - whole sign-off of ``tsp_quarter``
   * - Summed static drop, VDD and VSS
     - 0.253%, 0.248%
     - 0.242%, 0.244%
     - ``make targets``
   * - Partition cells after synthesis
     - 20,865
     - 21,301
     - sign-off's ``synth_cells``
   * - Free tracks at the narrowest window to the response register
     - 21
     - 19
     - ``make tracks-check``

The top's setup slack fell from +0.445 to +0.144 ns and flat setup from +0.380 to +0.037 ns. The worst flat setup path at ``ss_100C_1v60`` is a road-map read (class ``road_map_reads``); the flow's own routed timing gives the same +0.037 ns, and the ECO stage aims 20 ps past the limit, so the layout closes with little in hand. Why this top's road-map reads are slower than release 2.1's was not traced.

Not checked
-----------

- The shift-write bench runs zero-delay RTL with one phase of ``reg_clk`` against ``clk``, one entry at a time, in one Pt bin.
- The 30 ns bound on ``scan_en`` into the ``reg_clk`` flops assumes that the tester runs both clocks in phase in shift, which the integration notes ask for and nothing here checks.
- The diodes' effect on an SRAM pin was not traced further; a buffer at the pin replaced them.
