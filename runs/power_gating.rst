Release 2.0 power: clock gating of the top
==========================================

Release 2.0 adds clock gating to the top level's RTL so that the block draws at most 178.4 mW on the sign-off workload, 15% below release 1.1's 209.895 mW. The partitions, whose bit arrays are already gated, and the 6 mW that the limits add to each SRAM are outside the reach of the top's RTL, so the saving must come from the top's own cells and the SRAM clock pins. This record first splits release 1.1's power by class, by part and by SRAM port, so that you can measure each gated group against it.

Release 1.1 before gating
-------------------------

The figures come from the clean ``make signoff`` of commit ``820951b`` (``runs/signoff_clean.rst``, Release 1.2). Release 1.1 is its ``tsp_counters`` run, configured by ``signoff/tsp_counters.toml`` as at that commit, on the final DEF of the layer-counter ECO. Release 1.0 is the ``tsp`` run of the same sign-off. Both ran the bench's ``test=workload`` with ``seed=1`` and counted activity from ``traffic_start_ns`` to ``traffic_end_ns`` (63,815 to 163,607 ns, 11,200 cycles of ``clk``) at ``tt_025C_1v80``. That run was made from a fresh clone whose ``build`` was a link to a cache folder, and the paths below name that folder as ``build/``. The tables were produced by::

    python3 scripts/power_split.py build/signoff/tsp_counters build/eco/layer_counters/final/tsp.def
    python3 scripts/power_split.py build/signoff/tsp build/tsp/final/tsp.def

The script takes the classes from ``report.json`` and sums ``power/instances.tsv`` by part. It takes the SRAM adders from ``signoff/tsp.limits.toml`` (``[power.macro_mw]``) and each partition's figure from ``build/signoff/tsp_quarter/report.json``, which it compares with the figure that the top's power check states. It fails when the parts differ from ``power_mw`` by more than 0.01 mW, when the DEF and ``instances.tsv`` do not hold the same instances, and on a missing file, figure or unparsed line.

The SRAM rows of ``instances.tsv`` hold only their Liberty power, and the four partition rows hold 0 mW. ``macro_power_mw`` holds both of those additions: 42.225 mW of SRAM Liberty power, 48 mW from the limits (8 x 6 mW) and 45.108 mW for the partitions (4 x 11.277 mW from the partition's own run). ``internal_power_mw``, ``switching_power_mw`` and ``leakage_power_mw`` leave out the 48 and the 45.108 mW and add up to the 116.788 mW of ``instances.tsv``.

By class
~~~~~~~~

All figures are in mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change
   * - ``power_mw``
     - 206.959
     - 209.895
     - +2.937
   * - ``clock_power_mw``
     - 18.099
     - 19.068
     - +0.969
   * - ``sequential_power_mw``
     - 30.041
     - 31.259
     - +1.218
   * - ``combinational_power_mw``
     - 23.487
     - 24.236
     - +0.749
   * - ``macro_power_mw``
     - 135.331
     - 135.332
     - +0.002
   * - ``internal_power_mw``
     - 83.489
     - 85.226
     - +1.737
   * - ``switching_power_mw``
     - 30.253
     - 31.453
     - +1.200
   * - ``leakage_power_mw``
     - 0.109
     - 0.109
     - 0

By part
~~~~~~~

Synthesis flattened the top, so a module keeps only its registers' names. The unnamed logic, the repair buffers and the ECO's logic cannot be given to a module and stand in parts of their own. The clock tree is every cell that drives a net of ``USE CLOCK`` in the DEF, and every cell that the clock ports reach through buffer and gate inputs (the ten ``clock_top*`` delay cells, whose outputs are not marked). It equals ``clock_power_mw`` in both releases, and the registers equal ``sequential_power_mw``.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - SRAMs, Liberty (road maps 6.226 to 6.232 each, hit buffers 4.324 to 4.331 each)
     - 42.223
     - 42.225
   * - SRAMs, 6 mW each from the limits
     - 48.000
     - 48.000
   * - Partitions, 11.277 each from the partition's own run
     - 45.108
     - 45.108
   * - Clock tree of ``clk``, leaf buffers (``clkbuf_leaf_*``)
     - 12.273
     - 12.321
   * - Clock tree of ``clk``, upper levels (``clkbuf_*``)
     - 4.965
     - 5.017
   * - H-tree (``htree_*``) and clock root and delay cells (``clock_top*``)
     - 0.756
     - 0.762
   * - ECO clock leaves and repeaters (``eco_clock_*``)
     - 0
     - 0.862
   * - Clock tree of ``reg_clk``
     - 0.105
     - 0.107
   * - Hold cells (``hold*`` and delay cells)
     - 0.145
     - 0.145
   * - Timing repair buffers (``rebuffer*``)
     - 10.362
     - 10.433
   * - Slew, load and wire repair buffers (``load_slew*``, ``max_cap*``, ``wire*``)
     - 6.618
     - 7.053
   * - Vote repeaters (``vote_north*``, ``vote_south*``)
     - 1.026
     - 1.026
   * - Port, antenna and ECO buffers
     - 0.922
     - 1.095
   * - ``u_readout`` registers
     - 14.588
     - 14.589
   * - ``u_config`` registers
     - 7.836
     - 9.001
   * - ``u_hit_store`` registers
     - 2.849
     - 2.850
   * - ``u_merge`` registers
     - 1.911
     - 1.911
   * - ``u_input`` registers
     - 1.509
     - 1.560
   * - ``u_record`` registers
     - 0.335
     - 0.335
   * - ``g_pair[*]`` vote registers
     - 0.904
     - 0.904
   * - ``u_reg_port``, reset synchronizer and ``quarter_rst_n`` registers
     - 0.109
     - 0.109
   * - Unnamed synthesized logic (``_N_``)
     - 3.515
     - 3.530
   * - Logic restructured by timing repair (``remap*``)
     - 0.900
     - 0.908
   * - ECO logic (``eco__*``)
     - 0
     - 0.046
   * - Tie, fill, tap and diode cells
     - 0
     - 0
   * - Total, equal to ``power_mw`` (rows are rounded to 0.001 mW)
     - 206.959
     - 209.895

The layer counters added 2.937 mW. The 265 new registers (257 in ``u_config``, 8 in ``u_input``) draw 1.216 mW, nearly all of it on their clock pins. The clock tree grew by 0.969 mW, 0.862 mW of it in the ECO's own leaf buffers and repeaters. The buffers that the ECO's long accept wires and the repairs needed add 0.679 mW, and the ECO's logic and the other unnamed cells 0.069 mW.

SRAM ports
~~~~~~~~~~

Both ports of every macro are clocked in every cycle. The Liberty files give each clock pin one internal energy per edge, the same in every state of ``csb`` and ``web`` (``clk0`` and ``clk1``): 13.8084 pJ in ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib`` and 9.589466 pJ in ``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib``, both in ``sky130A/libs.ref/sky130_sram_macros/lib`` of the PDK. The sign-off charges that energy on every rising and every falling edge, so a port costs the energy times the clock pin's toggle rate (2.24467e8 per second). The two ports of each macro then add up to its internal power in ``instances.tsv`` within 0.1%, so a macro's Liberty power is all clock-pin power, whether or not the port is selected.

"Selected" is the fraction of cycles with ``csb`` low, and bursts per cycle is the ``csb`` toggle rate divided by twice the clock frequency. The table is release 1.1's, and release 1.0 gives the same figures.

.. list-table::
   :header-rows: 1

   * - Macro
     - Port
     - Clock pin toggles against ``clk``
     - Selected
     - Bursts per cycle
     - Clock-pin power (mW)
   * - ``u_road_map0``
     - 0, register port
     - 1.000
     - 0.000
     - 0.0000
     - 3.100
   * - ``u_road_map0``
     - 1, lookup
     - 1.000
     - 0.414
     - 0.1071
     - 3.100
   * - ``u_road_map1``
     - 0, register port
     - 1.000
     - 0.000
     - 0.0000
     - 3.100
   * - ``u_road_map1``
     - 1, lookup
     - 1.000
     - 0.411
     - 0.1054
     - 3.100
   * - ``u_road_map2``
     - 0, register port
     - 1.000
     - 0.000
     - 0.0000
     - 3.100
   * - ``u_road_map2``
     - 1, lookup
     - 1.000
     - 0.405
     - 0.1089
     - 3.100
   * - ``u_road_map3``
     - 0, register port
     - 1.000
     - 0.000
     - 0.0000
     - 3.100
   * - ``u_road_map3``
     - 1, lookup
     - 1.000
     - 0.404
     - 0.1056
     - 3.100
   * - ``u_hit_buffer0``
     - 0, stub writes
     - 1.000
     - 0.414
     - 0.1071
     - 2.153
   * - ``u_hit_buffer0``
     - 1, readback
     - 1.000
     - 0.558
     - 0.0170
     - 2.153
   * - ``u_hit_buffer1``
     - 0, stub writes
     - 1.000
     - 0.411
     - 0.1054
     - 2.153
   * - ``u_hit_buffer1``
     - 1, readback
     - 1.000
     - 0.558
     - 0.0170
     - 2.153
   * - ``u_hit_buffer2``
     - 0, stub writes
     - 1.000
     - 0.405
     - 0.1089
     - 2.153
   * - ``u_hit_buffer2``
     - 1, readback
     - 1.000
     - 0.558
     - 0.0170
     - 2.153
   * - ``u_hit_buffer3``
     - 0, stub writes
     - 1.000
     - 0.404
     - 0.1056
     - 2.153
   * - ``u_hit_buffer3``
     - 1, readback
     - 1.000
     - 0.558
     - 0.0170
     - 2.153

Port 0 of the road maps is never selected in the window, because the workload loads its tables before ``traffic_start_ns``. The stub writes of each hit buffer follow the lookups of the same pair, and the four readback ports run together in long bursts. If every port were clocked only in its selected cycles and in one idle cycle after each burst, the Liberty view would charge 26.2 mW less: 12.4 mW on the road maps' port 0, 6.0 mW on their port 1, 4.2 and 3.7 mW on the hit buffers' ports 0 and 1. That figure is arithmetic on the table, before the gates' own power, and rests on the typical-only SRAM model, so it is an estimate.

Top registers
~~~~~~~~~~~~~

A register whose data and scan pins do not toggle in the window spends its internal power on its clock pin alone. In release 1.1, 1,476 ``sdfxtp_1``, 344 ``sdfxtp_2`` and 10 ``sdfxtp_4`` registers are still in this sense, and their median energy is 19.87 to 19.88 fJ per clock edge (19.86 to 19.94 fJ over all of them). The clock-pin column applies that energy to every register's own clock toggle rate. The two ``sdfrtp_1`` synchronizer stages have no still register of their type and are left out of it.

.. list-table::
   :header-rows: 1

   * - Module
     - Registers, 1.0
     - Registers, 1.1
     - Clock
     - Clock pins, 1.1 (mW)
     - All register power, 1.1 (mW)
   * - ``u_readout``
     - 3,083
     - 3,083
     - ``clk``
     - 13.752
     - 14.589
   * - ``u_config``
     - 1,756
     - 2,013
     - ``clk``
     - 8.980
     - 9.001
   * - ``u_hit_store``
     - 604
     - 604
     - ``clk``
     - 2.695
     - 2.850
   * - ``u_merge``
     - 423
     - 423
     - ``clk``
     - 1.887
     - 1.911
   * - ``u_input``
     - 295
     - 303
     - ``clk``
     - 1.352
     - 1.560
   * - ``g_pair[*]`` vote
     - 160
     - 160
     - ``clk``
     - 0.714
     - 0.904
   * - ``u_record``
     - 65
     - 65
     - ``clk``
     - 0.290
     - 0.335
   * - ``u_reg_port``
     - 85
     - 85
     - ``reg_clk``
     - 0.068
     - 0.068
   * - Reset synchronizers
     - 8
     - 8
     - ``clk``, ``reg_clk``
     - 0.017
     - 0.023
   * - ``quarter_rst_n``
     - 4
     - 4
     - ``clk``
     - 0.018
     - 0.018
   * - All
     - 6,483
     - 6,748
     -
     - 29.771
     - 31.259

Clock pins take 29.8 of the registers' 31.3 mW, so the registers' power follows their clock, not their data. With the SRAM clock pins (42.2 mW) and the clock tree (19.1 mW), they make up 91.1 mW of the 116.8 mW that the top's own cells draw.

Partition
~~~~~~~~~

The partition's own run of the same clean sign-off (``tsp_quarter``, ``u_quarter2``, 11.277 mW) is grouped by instance name with::

    python3 scripts/power_groups.py build/signoff/tsp_quarter

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Registers
   * - Clock tree (``clkbuf_*``)
     - 398
     - 4.070
     - 0
   * - Unnamed synthesized logic
     - 17,037
     - 1.074
     - 0
   * - ``vote_q``, the vote input register
     - 176
     - 1.000
     - 176
   * - Timing repair buffers
     - 2,085
     - 0.950
     - 0
   * - ``u_priority``
     - 193
     - 0.864
     - 193
   * - ``u_majority``
     - 128
     - 0.572
     - 128
   * - ``u_triplet``
     - 128
     - 0.571
     - 128
   * - ``u_shift_table``
     - 81
     - 0.361
     - 81
   * - ``g_layer[0]`` to ``g_layer[7]``, each
     - 290 to 322
     - 0.156 to 0.187
     - 288 to 320
   * - All
     - 24,044
     - 11.277
     - 3,145

The layers' bit arrays are already gated and draw under 0.19 mW each. The vote register, the priority encoder, the majority and the triplet stages load in every cycle of an event's vote and search. The shift table is the one register group that holds between register writes, and it draws 0.36 mW with about 0.15 mW of leaf buffers. No group that a gate could stop reaches 1 mW a copy.

Release 1.0 against the power record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script's grouping of release 1.0 gives the sustained column of ``runs/power.rst`` (Top by hierarchy) to within 0.002 mW: readout 14.588, vote broadcast 1.929, clock tree 18.099, ``u_config`` 7.836, ``u_reg_port`` and the reset synchronizers 0.091, and other top-level cells 22.479 mW, as recorded. Two rows differ by 0.001 mW (SRAMs 42.223 against 42.222, ``u_hit_store`` to ``u_record`` 6.605 against 6.604). The record's run counted activity up to 163,600 ns, while the clean run counts up to ``traffic_end_ns`` at 163,607 ns, and the top's cells came to 161.851 mW against the record's 161.849 mW. The partitions count 45.108 mW here and 0 in the record, because the record's run had no partition sign-off to take the figure from.

Checks of the script
~~~~~~~~~~~~~~~~~~~~

Each bad input was a copy of the release 1.1 run folder, and each run ended with exit 1 and no report:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - ``power/instances.tsv`` removed
     - ``instances.tsv: no such file``
   * - A filler's row with a tab turned into a space and ``0.0`` into ``0..0``
     - ``instances.tsv:150000: unparsed line``
   * - A register's internal power written as ``4.516e-6x``
     - ``instances.tsv:339874: unparsed line``
   * - 1 mW added to ``u_road_map0.u_macro``'s internal and total power
     - ``the parts add up to 210.895 mW, report.json gives 209.895 mW``
   * - One register's row deleted
     - ``1 DEF components are not in instances.tsv``
   * - ``clock_power_mw`` taken out of ``report.json``
     - ``report.json: no figure clock_power_mw``

Not checked
~~~~~~~~~~~

* No sign-off was run for this record. The script read the clean run's files.
* Glitch power is left out, since the activity comes from a simulation without cell delays.
* The SRAM figures rest on the typical-only Liberty, which has no access energy, so every SRAM figure is an estimate. A port's saving from gating is what that model charges for its clock, not what the macro would draw.
* The unnamed logic, the repair buffers and the ECO's logic (24.1 mW in release 1.1) cannot be given to a module by name.

Release 2.0 after gating
------------------------

The figures come from the whole sign-off of release 2.0's top with ``--record`` on a working build of the RTL and layout scripts of commit ``f96a90f`` (``build/signoff/tsp``), run 5 of the layout below, with the partition signed off on the same build. The workload, window and corner are those of release 1.1's run above. They were produced by::

    python3 scripts/power_split.py build/signoff/tsp build/tsp/final/tsp.def

The clean run of release 2.0 rebuilt the same layout and gave the same figures (``runs/signoff_clean.rst``, Release 2.0, and ``runs/excerpts/power_release_2_0.txt``).

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.1
     - Release 2.0
     - Change
   * - ``power_mw``
     - 209.895
     - 156.788
     - -53.107 (-25.3%)
   * - ``clock_power_mw``
     - 19.068
     - 12.269
     - -6.799
   * - ``sequential_power_mw``
     - 31.259
     - 12.536
     - -18.723
   * - ``combinational_power_mw``
     - 24.236
     - 22.909
     - -1.327
   * - ``macro_power_mw``
     - 135.332
     - 109.075
     - -26.257
   * - ``internal_power_mw``
     - 85.226
     - 38.954
     - -46.272
   * - ``switching_power_mw``
     - 31.453
     - 24.617
     - -6.836
   * - ``leakage_power_mw``
     - 0.109
     - 0.109
     - 0

By part, in the groups of the release 1.0 record:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.1
     - Release 2.0
   * - SRAMs, Liberty
     - 42.225
     - 15.967
   * - SRAMs, 6 mW each from the limits
     - 48.000
     - 48.000
   * - Partitions
     - 45.108
     - 45.108
   * - Clock tree, the 41 gates included (0.222 mW)
     - 19.068
     - 12.269
   * - ``u_readout`` registers
     - 14.589
     - 4.249
   * - ``u_config`` registers
     - 9.001
     - 2.398
   * - ``u_hit_store`` registers
     - 2.850
     - 0.962
   * - ``u_merge``, ``u_input``, ``u_record`` registers
     - 3.806
     - 3.826
   * - Vote broadcast, registers and repeaters
     - 1.930
     - 2.271
   * - Repeaters and buffers, the vote repeaters left out
     - 18.581
     - 16.782
   * - Hold cells
     - 0.145
     - 0.223
   * - Other logic
     - 4.484
     - 4.545
   * - ``u_reg_port``, reset synchronizers, partition resets, and the SRAM ports' cycle-after registers
     - 0.109
     - 0.191

The readout's registers fell by 10.3 mW, ``u_config``'s by 6.6 mW and the hit store's by 1.9 mW, which is 18.8 mW. The plan estimated 26.9 mW for these groups with their share of the leaf buffers, and the clock tree, which holds those buffers, fell by 6.8 mW although the gates themselves added 0.222 mW, 25.6 mW together. The layout's repair placed fewer timing buffers and more slew buffers, and the repeaters fell by 1.8 mW in all.

Each SRAM port's clock now toggles in its selected cycles and one cycle after each burst:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock toggles against ``clk``, release 2.0
     - Clock-pin power each, release 1.1 (mW)
     - Release 2.0 (mW)
     - Saving of the four (mW)
   * - Road maps, port 0
     - 0.000
     - 3.100
     - 0.000
     - 12.400
   * - Road maps, port 1
     - 0.510 to 0.521
     - 3.100
     - 1.580 to 1.614
     - 6.011
   * - Hit buffers, port 0
     - 0.510 to 0.521
     - 2.153
     - 1.097 to 1.121
     - 4.175
   * - Hit buffers, port 1
     - 0.575
     - 2.153
     - 1.238
     - 3.660
   * - All 16 ports
     -
     -
     -
     - 26.246

The saving of 26.2 mW is the estimate of the section above, which assumed one extra cycle per burst. The read ports run for 0.575 of the cycles against 0.558 selected, the write and lookup ports for 0.51 to 0.52 against 0.40 to 0.41, so the cycle after each burst costs 1.7 and 11 points of clock there.

The sign-off command solved the drop anew at this power. The worst static drop of the top fell from 0.376% (6.77 mV) on VDD and 0.371% on VSS at release 1.1 to 0.261% (4.70 mV) and 0.255% (4.58 mV), both at ``u_hit_buffer2``, against at most 2%. The project's summed drop (``make targets``), which loads each partition with 11.3 mW and gives the top's cells default activity, is 0.256% on VDD and 0.247% on VSS, against under 3%.

Layout of release 2.0
---------------------

The top was laid out anew from the gated RTL by the top's flow (``make flow-tsp``), with release 1.0's partition, floorplan script and pins. Each run below started from synthesis or from the stage that its change touched, with 6 or 8 threads and the same result at either.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1, first gated RTL (``ddd6fcb``)
     - gates on a root of their own, tree built in one call, then buffers ahead of each gate until every gated branch reached the latest
     - stopped at the tree: the gated branches came out 0.3 to 2.4 ns after their gates (a single SRAM pin against the 968 flops of the queue), and 16 rounds of padding placed 564 buffers and still left the latest branch after the partitions' registers
   * - 2, gated trees first, then the top's tree with the gates as sinks
     - the tree builder takes each gate's delay and tree as its insertion delay
     - gated sinks at 3.458 ns against 3.444 ns for the free flops before the root's delay, every gate's mean within 0.17 ns; routed, setup +0.310 ns and hold +0.064 ns, but the scan enable's slew 0.51 ns on two pins against 0.50 ns, and setup -0.226 ns at global route on road-map port 0's gate enable through the lookup-address compare
   * - 3, road-map port 0 gated on ``map_pending`` (``f1a516e``), scan enable repaired with a 10% slew margin
     - enable from a register
     - the global route after repair left 1 gcell edge over capacity (23 on 22 tracks) at the north-east corner of road map 0's read channel, and a route from scratch left the same edge
   * - 4, as 3 with the layer counters fenced below road map 0
     - counters away from the column gap
     - 2,954 edges over capacity, since the counters' read data then crossed the road-map column to the response register; not taken
   * - 5, as 3 with the hit store's valid masks back in the readout's fence
     - the fence pattern still named ``valid_mask``, the masks' release 1.0 name, so run 3 placed the 448 mask flops outside the corridor
     - no overflow after repair, setup +0.565 ns at global route; routed, setup +0.478 ns and hold +0.246 ns at ``ss_100C_1v60`` and +0.079 ns at ``ff_n40C_1v95``, no limit, router or antenna violation

Sign-off runs of the working build
----------------------------------

Each run below was made on the working build before the clean run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - What it decided
   * - ``signoff run signoff/tsp.toml --only lock,design,bench,coverage,mutants`` on the first gated RTL (``ddd6fcb``)
     - passed; mutants 29 of 30 and 19 of 20, survivors 11 (bit 27 of layer 7's counter) and 103 (``decode_step``)
     - the two survivors are those of release 1.1, so the wrap bench (``make wrap-sim-survivor``) and the miter stay as their answers
   * - ``make miter-mutant-decode-step`` with the clock gates modelled and ``scan_en`` free
     - failed, difference in frame 15
     - the difference is in shift mode, where the access gate opens in every cycle; the miter holds ``scan_en`` at 0, and then passed in 62 s
   * - ``signoff run signoff/tsp.toml --only power`` on layout run 2
     - passed, 156.947 mW
     - the plan meets the target with 21 mW to spare, before closure
   * - ``signoff run signoff/tsp.toml`` on layout run 5, with a copy of an earlier build's partition run beside it
     - failed: ``lvs``, ``levels`` and ``record``; ``power_mw`` 111.68
     - the sign-off counts a partition's power only from a passing run on the same GDS, so it left the four partitions out; CI therefore runs the partition's whole sign-off before the top's power check, and ``scripts/power_target.py`` fails a report whose notes do not show the partitions counted
   * - the partition's whole sign-off, then ``signoff run signoff/tsp.toml --record``, on layout run 5
     - ``SIGNOFF PASS tsp_quarter: 29 passed``; ``SIGNOFF PASS tsp: 30 passed``, record not compared
     - release 2.0's figures in ``runs/signoff.csv``, which the clean run's record check then compared and passed
   * - ``signoff run signoff/tsp.toml --release`` on the clean run's build of ``d8ed864``
     - ``SIGNOFF PASS tsp: 31 passed``
     - release 2.0 is released as signed off (``runs/signoff_clean.rst``, Release 2.0)

Release 2.1 with spare islands
------------------------------

The clean run of release 2.1 (``runs/signoff_clean.rst``, Release 2.1) gives 157.370 mW on the same workload, window and corner, against 156.788 mW for release 2.0 and the target of 178.4 mW. ``scripts/power_split.py`` puts the 754 spare cells in a part of their own: the 56 spare flops draw 0.251 mW, all of it on their clock pins, since their data is tied, and the gates and tie cells draw nothing that the report resolves (``runs/excerpts/power_release_2_1.txt``). The clock tree draws 12.610 mW against 12.269 mW, with the spare flops on its leaves and its cells from clkbuf_4 to clkbuf_16. The rest of the change lies in the repeaters of the new layout.
