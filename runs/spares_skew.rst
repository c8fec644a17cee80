Spare islands and the routed skew (release 2.1, first attempt)
==============================================================

Release 2.1 puts spare islands into the top's base and brings the routed skew over all ``clk`` flops back down from release 2.0's 0.718 ns at ``ss_100C_1v60``, with 0.4 ns as the project's goal. This record gives the skew diagnosis, the layout runs that led to release 2.1's flow, and the spare placement.

Every run below started from the working build's placement input (release 2.0's synthesis and the partition's release 1.0 views) and ran the top's stages with 4 to 8 threads, which gave identical layouts where a run was repeated. The skew figures are the spread of the rising clock arrival over the top's ``clk`` flops at ``ss_100C_1v60`` without derates, from ``scripts/clock_arrivals.tcl`` on each run's final database, extracted with the slow rules, and ``scripts/clock_spread.py``. On release 2.0's final database this gives 0.718 ns, the figure of ``make targets`` (whose flat run also counts the partitions' flops), so the two agree there. Setup slack is the top's own routed timing at ``ss_100C_1v60`` with the partitions' views, and the misses are those of its slew, load and fanout report (``flow/tsp_routed_timing.tcl``).

Why the west flops arrive late
------------------------------

The tree stage estimated release 2.0's free flops at 5.323 ns and the gated sinks at 5.347 ns, 24 ps apart, but after routing the earliest flop (``u_config.access_wdata[11]``, behind ``u_config``'s access gate) arrived at 5.193 ns and the latest (``u_config.access_address[11]``, free, in the register area) at 5.911 ns. The clock paths of the latest flops, read at the tree stage on placement parasitics and on the routed, extracted database, share one branch of the top's tree, and the difference sits in two of its cells:

.. list-table::
   :header-rows: 1

   * - Cell (place, um)
     - Net load, tree stage
     - Net load, routed
     - Delay, tree stage
     - Delay, routed
   * - ``clkbuf_4_5_0`` inv_2 (745.2, 1196.8)
     - 6.2 fF
     - 26.8 fF
     - 0.140 ns
     - 0.258 ns
   * - ``clkbuf_5_5_0`` buf_12 (745.2, 1150.6)
     - 84.7 fF
     - 147.2 fF
     - 0.298 ns
     - 0.438 ns

The builder put this branch of the west sinks at the east edge of the road-map column, in the column gap, and its nets run 46 and 560 um by the placement estimate. Routed, the first went east to the middle of the gap and back (4.3 times its estimated load), and the second zigzagged down the gap on met4 and met5 to channel A (1.7 times), because the gap's vertical tracks on met3 to met5, where clock nets are routed, are taken by the signal wires that leave channel A and the register area. An inv_2 was the builder's pick for the first net, since the tree was built without a cell list, and a weak driver turns the extra load into delay directly. Over all 1,266 nets of the top's trees the routed load was 1.20 times the estimate at the median, but no other net on a late path was off by as much. Below these two cells the rest of the branch added about 0.06 ns, most of it in a chain of clkbuf_1, buf_1 and buf_2 that the builder used as delay.

Two fixes follow from the paths. The trees are built from the clock buffers alone (clkbuf_4, clkbuf_8 and clkbuf_16, as in the partition), so a routed wire's extra load costs little delay. The tree is then balanced again on the routed, extracted wires in the ECO stage (``balance_routed_clocks`` in ``tools/layout_hooks.tcl``), since no estimate at the tree stage sees the detours in the gap. No delay cells are added for skew.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew (ns)
     - Setup at ss (ns)
     - Slew and load misses
     - Result
   * - release 2.0
     - the working build of ``bdd056c``
     - 0.718
     - 0.582
     - 0
     - signed off
   * - e1
     - trees from the clock buffers alone
     - 0.609
     - 0.036 (ECO stage)
     - not read
     - skew now set by the gated trees of the road-map load registers (5.028 to 5.637 ns)
   * - e2
     - e1 with a slew aim of 0.2 ns on the trees
     - 0.784
     - 0.467 (ECO stage)
     - not read
     - worse, dropped
   * - e3
     - e1 and the tree balanced again after routing
     - 0.444
     - 0.036
     - 0
     - the tree fix, without spares
   * - s1
     - spare islands, release 2.0's tree
     - 0.617
     - 0.005
     - 66
     - the routed design starts with 120 pins at or over a limit, against 14 in release 2.0
   * - c1
     - spares, e3's tree, met2 strip up the whole gap and met3 bands in both channels
     - 0.381
     - -0.034
     - 115
     - a 4.1 mm detour of a net from channel A to the west strip
   * - c2
     - c1 with the islands of the west strip, the column gap and the stack gaps moved to the corridor, the south and north bands, the hit store and the register area
     - 0.958
     - -1.887
     - 90
     - the hit store's pair 0 gate checks its enable at 3.19 ns, against 5.78 ns at the launching flop
   * - c3
     - c2 without the channel bands
     - not routed
     -
     -
     - global route left 1 edge over
   * - v1
     - c1's islands, the strip up to the write channel, the band in channel A only
     - not built
     -
     -
     - the tree stage stopped: its report gave no partition latency to delay to
   * - v2
     - c2's islands with v1's reservation
     - 0.606
     - 0.041
     - 0, and 2 on held nets (0.55 ns against 0.5)
     - closest; spare and track checks pass
   * - v3
     - v1 with release 2.0's tree
     - not routed
     -
     -
     - global route left 4 edges over
   * - w1
     - v2, the tree built on estimates from the extraction rules, and a 20% slew margin on the nets that case analysis holds
     - 0.584
     - 0.024
     - 0
     - every limit met; 12 free tracks at the east end of channel A
   * - w2
     - w1 with the extraction-rule estimates in every stage
     - not routed
     -
     -
     - global route left 1 edge over
   * - w3
     - v2 with the slew margin alone
     - 0.589
     - -0.021
     - 0
     - setup missed
   * - w4
     - w1 with a 24 um band in channel A
     - 0.536
     - 0.033
     - 0
     - 21 free tracks at the narrowest window; signed off in the working build but for an antenna ratio and a slew at sign-off, the port budgets of the votes of quarters 1 to 3 over by 0.24 to 0.79 ns, and its figures against the record
   * - w5
     - w4 with the extraction-rule estimates in the tree stage's repair too
     - not routed
     -
     -
     - global route left 2 edges over
   * - w6
     - w4 with the partition's gate and diffusion areas given on every layer of its abstract
     - 0.536
     - 0.033
     - 0
     - the same layout as w4: the antenna repair does not take a block's gate areas
   * - w8
     - w4 and the list of last fixes in the ECO stage (two diodes, one buffer)
     - 0.536
     - 0.033
     - 0
     - antenna and slew of sign-off met; port budgets still over
   * - w9
     - w8 with an 8.5 um strip
     - not routed
     -
     -
     - global route left 2 edges over
   * - w10
     - w8 with the partitions' input budgets as maximum delays in the flow
     - 0.760
     - 0.082
     - 10
     - one vote group still over (quarter 3, 0.61 ns)
   * - w11
     - w8 with all vote registers fenced in one box halfway between the two copies, for the placement
     - 0.963
     - 0.037
     - 139
     - five port groups over, among them the configuration bus and read data of quarters 1 and 2
   * - w12
     - w8 with the vote registers of pairs 0 and 1 fenced west of the block near the south copy, and those of pairs 2 and 3 near the north copy, for the placement
     - 0.333
     - 0.045
     - 0, and 2 on held nets
     - every port budget met (least margin 0.412 ns); the response register moved north, past the end of the strip, so the narrowest window held 7 tracks
   * - w13
     - w12 with the strip, routing and placement, up to channel B
     - 0.366
     - -0.379
     - 69
     - setup missed and four port groups over
   * - w14, w15
     - w12 with the strip's placement blockage up to channel B (w14) or 150 um past the write channel (w15), from the start
     - 1.337 (w15)
     - -0.411 (w15)
     - 99 (w15)
     - w14 left 1 edge over at global route; w15 missed setup and the slew limit
   * - w16 to w18
     - w15 with 40, 80 and 250 um
     - 0.666 (w18)
     - -1.059 (w18)
     - 46 (w18)
     - w16 and w17 left 1 edge over; w18 missed setup
   * - w19
     - w12, and cells kept out of the strip for 90 um past the write channel only after the global placement
     - 0.622
     - 0.099
     - 0, and 3 on held nets
     - the router used the strip's met2 there, so 9 free tracks
   * - w20
     - w19 with the strip's routing obstruction over those 90 um too
     - 0.483
     - 0.337
     - 0, and 4 on held nets
     - every port budget met and 21 free tracks; a held net of the scan enable took a 1.65 mm detour round the west stack
   * - w22, w23
     - w20 with the ECO stage's round for held nets timed with only ``scan_en`` freed in the functional mode, once (w22) and up to three times (w23)
     - 0.483
     - 0.337
     - 0, and 2 (w22) or 0 (w23) on held nets
     - with the other inputs held, the round's slack is the mode's own and the round is kept
   * - w24
     - w23 with a slew aim of 0.42 ns for the routed balancing
     - 0.624
     - 0.452
     - 2, and 4 on held nets
     - the balancing's round was undone, worse
   * - w25
     - w23 and the list of last fixes from sign-off's antenna and slew checks of w23: seven diodes at ``u_quarter0/vote_data[31]``, two tree buffers from clkbuf_8 to clkbuf_16, and a clkbuf_16 halfway on a 1.74 mm gated clock net
     - 0.566
     - 0.368
     - 0
     - release 2.1's layout: sign-off's antenna and electrical checks pass, every port budget is met (least margin 0.340 ns), 21 free tracks

What the runs show: the tree fix alone (e3) brings the skew from 0.718 to 0.444 ns with every limit met, but the spare islands and the reserved tracks take routing room in the west, and each placement of them changed the detours of other nets and with them the skew and the slews. Islands in the west strip, the column gap and the stack gaps (s1, c1) left a routed design with over a hundred pins at or over a limit, and moving them out of those channels (c2 onward) removed most of those. In v2 the ECO stage's round for the nets that case analysis holds, which times them with the scan enable free, was undone for a loss of total slack that means nothing in that timing, so two pins on the scan enable's tree stayed 0.05 ns over the slew limit. A 20% slew margin on those nets at the tree and global-route stages (w1) leaves that round nothing to do. Building the tree on estimates that foretell extraction (w1) let the routed balancing keep four rounds in w4, which took the tool's own skew figure from 652 to 510 ps. In every stage (w2) the same estimates made global routing overflow.

The count of free tracks first read 12 at the east end of channel A with a 13 um band (w1). The supply's via stacks from the met4 straps down to the met1 rails put a met3 pad in every row under a strap, so only about two met3 tracks a row stay free there over a whole window, and the band was widened to 24 um (w4).

The votes and the strip show how the spares and the reservation act on the rest of the layout. In w4 the vote registers of pair 0 settled at the east end of channel A, beside the strip, and their broadcast went south round the west stack, through the stack gap and up the corridor to the copies, so the vote inputs of quarters 1 to 3 took 0.24 to 0.79 ns more than their budget of 6.0 ns (``make flat-timing``). The partitions' timing views do not carry the budgets, so the top's repair saw 0.61 ns of slack on those paths. Holding the inputs to their budgets in the flow (w10) helped two of three quarters and cost ten slew misses. Fencing the vote registers of pairs 0 and 1 near the south copy and those of pairs 2 and 3 near the north copy (w12) met every budget, with the least margin at 0.41 ns, and that run's skew was 0.333 ns.

Any change of a blockage before the global placement moved the whole placement and with it the detours (w13 to w18), while a blockage put in after it (w19, w20) moved only the cells inside it. The last violations were then taken from sign-off's own antenna and slew checks of w23 into a list that the ECO stage applies to the routed database (``flow/tsp_eco_list.txt``): the antenna repair of the flow does not see the partition's gate areas, whose pins give them on met4 alone, and sign-off's extraction read up to 10% more slew on long clock nets than the flow's.

The skew of release 2.1 is 0.566 ns over the top's 6,731 ``clk`` flops (``scripts/clock_spread.py``) and over all 19,311 ``clk`` flops of both levels (``make flat-timing``), against the limit of 0.8 ns and the goal of 0.4 ns, which it misses. In w23, which differs from w25 only by the list, it was 0.483 ns. The latest flop of w25, ``u_config.map_address[4]`` at 5.738 ns, sits behind the gated tree of the road-map load registers whose 1.74 mm net took the list's buffer. The earliest flops are gated words of the readout's stub-word queue at 5.172 ns, and gated window banks of the readout reach 5.714 ns. Between the runs the latest and earliest flops changed from group to group, so no single branch sets the figure now, as the branch in the gap did in release 2.0.

Spare placement
---------------

The islands and their recipes are in ``flow/spare_plan.txt`` and ``doc/floorplan.rst`` (Spare cells). The place stage creates each island before the first global placement, in the rows nearest its place within a 30 um span, fixes every cell, ties every input low through the island's own tie cell with a free site on each side, connects the flops' ``CLK`` to ``clk`` and ``SCE`` to ``scan_en``, and marks the gates and tie cells to be kept. The stitch then takes the 56 spare flops into chains 40 to 54, which came out at 448 and 449 flops. The tie step skips the islands' tie cells. The tree stage keeps the spare flops from repair once their tree is built, since the builder stops on a kept sink.

The first plan (runs s1 and c1) also had islands in the west strip, the column gap and the stack gaps, which are routing channels. With them the routed design started with over a hundred pins at or over a limit, and moving those islands to the corridor, the south and north bands, the hit store and the register area (c2 onward) removed most of them.

On release 2.1's working build (w25) the spare map (``scripts/spare_map.tcl``) lists 754 spare cells in 46 islands, and ``scripts/spare_check.py`` passes. On a copy over which ``tests/cases/spares_tie_step.tcl`` ran the tie step without sparing the islands, the step removed every spare buffer, inverter and tie cell, and the check failed with 678 differences from the plan, the first of them ``island a1 has 0 buf_16 against 2 planned``. The walk from a spare flop's ``SCE`` to ``scan_en`` first stopped after 40 cells, and on w25 twenty spare flops sit behind a deeper scan enable tree, so the check failed them until the walk was allowed 200 cells.

The free tracks on the path from channels A and B through the column gap to the response register (``scripts/free_tracks.tcl``) were 2 at the narrowest window on release 2.0's database, at the east end of channel A and in the gap between channel A and the response register. On w25 the narrowest window holds 21 tracks, at the east end of channel A, against the 16 asked for.

The clean run of release 2.1 and its figures are in ``runs/signoff_clean.rst``, Release 2.1.

What is open
------------

- The skew of 0.566 ns misses the goal of 0.4 ns. The paths give no single cause now. The routed balancing stops at the first round that loses setup slack, and the tree stage's estimates, even from the extraction rules, leave the west and the corridor 0.1 to 0.3 ns early.
- The layout of release 2.1 is sensitive: a change of a blockage before the global placement moved the detours and with them setup, slews and budgets by up to 1 ns. The list of last fixes belongs to this layout and must be made again from sign-off's reports after any change upstream of the ECO stage.
- The flow's antenna repair does not see the partition's gate areas, so the seven diodes at ``u_quarter0/vote_data[31]`` come from sign-off's report, not from the flow.
- The partitions' input budgets are met with 0.340 ns at the least (the configuration inputs of ``u_quarter2``), but the top's flow does not aim at them.
