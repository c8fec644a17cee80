Release 1.1 ECO: layer counters
===============================

The ECO stage (``make eco-tsp``, ``flow/tsp_counters.mk``) starts from the final top-level database of release 1.0 and inserts the logic of ``eco/layer_counters/insert.sv``, synthesized alone at 5.0 ns, in front of the response registers' D pins. Every cell of release 1.0 is held in place. The figures below are those of the clean ``make signoff`` run of release 1.1 (``runs/signoff_clean.rst``, Release 1.1), whose report lines are in ``runs/excerpts/eco_layer_counters.txt`` and ``runs/excerpts/signoff_release_1_1.txt``; the layout picture is ``runs/eco_layer_counters.png``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, sign-off's ``cells_added`` (goal at most 3,000)
     - 2,017
   * - Cells added by the insertion (counters and their logic, taps, scan-splice buffers, twelve leaf buffers and six clock repeaters, 91 corridor repeaters, repair buffers)
     - 1,901 (17,549 um2)
   * - Cells added by the two repairs on routed wires
     - 114 (1,121 um2)
   * - Cells of release 1.0 moved, resized or removed
     - 0 (checked after each placement step by the stage itself, and by sign-off's ``frozen`` and ``placement`` checks)
   * - Nets of release 1.0 routed again because a pin changed
     - 88; sign-off's ``nets_rerouted``, every net whose wiring differs from release 1.0's (the ECO's 1,989 new and changed nets included, and nets whose lower wires the router moved), is 3,318
   * - Nets with a shape on met5 or via4 changed
     - 0 of 376 (sign-off's ``frozen`` check, layers met5 and via4)
   * - clk chains after stitching (``insert/chains.txt``)
     - 40: 431, 41: 430, 42 and 44: 445, 43, 45, 46, 48 to 50, 52 to 54: 446, 47 and 51: 447; partitions' chains unchanged (longest 315)
   * - Setup and hold, func, ss_100C_1v60
     - +0.356 ns, +0.495 ns
   * - Setup, shift, ss_100C_1v60
     - +5.325 ns
   * - Hold, func and shift, ff_n40C_1v95
     - +0.112 ns, +0.112 ns
   * - Slew, load and fanout limits at both corners
     - 0 violations (``make final-eco``)
   * - Incremental global-route overflow, all of it in the response register's channel and the gap's mouth (x 600 to 823 um, y 740 to 1000 um)
     - 145 gcell edges; 0 when the 88 rerouted nets of release 1.0 are routed again on release 1.0 alone (``make congestion-eco``); the detailed router left 0 violations and 0 antenna violations
   * - Clock insertion and skew over 19,239 clk flops, the new ones included (``make targets-eco``)
     - 6.015 ns and 0.733 ns at ss_100C_1v60 against at most 7.0 and 0.8 (release 1.0: 5.495 ns, 0.244 ns over 18,974 flops); 2.230 ns and 0.284 ns at ff_n40C_1v95. The latest flops are the counters.
   * - Summed static drop (``make targets-eco``)
     - 0.286% VDD, 0.276% VSS (release 1.0: 0.283%, 0.274%)
   * - Power of the sustained workload, sign-off's power check at tt_025C_1v80
     - 209.895 mW (release 1.0: 206.959 mW)

Slack by path class
-------------------

Flat timing of both levels (``make flat-timing`` on release 1.0 and ``make flat-timing-eco`` on the ECO, classes of ``runs/margins.rst``), worst setup at ss_100C_1v60 and worst hold at ff_n40C_1v95, in ns. The new logic has no class of its own: its paths fall in ``all``, and its reads through the response register in ``config_bus`` and ``reg_clk_to_clk``.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - all
     - +0.354
     - +0.356
     - +0.104
     - +0.102
   * - readout
     - +0.354
     - +0.356
     - +0.134
     - +0.134
   * - stub_inputs
     - +0.385
     - +0.383
     - +0.104
     - +0.102
   * - partition_inside
     - +0.524
     - +0.524
     - +0.118
     - +0.118
   * - config_bus
     - +0.771
     - +0.720
     - +0.613
     - +0.605
   * - sram_writes
     - +0.959
     - +0.864
     - +0.148
     - +0.148
   * - track_outputs
     - +0.959
     - +0.955
     - +0.211
     - +0.329
   * - road_map_reads
     - +0.978
     - +0.798
     - +4.962
     - +4.964
   * - vote_broadcast
     - +1.484
     - +1.420
     - +0.443
     - +0.452
   * - hit_buffer_reads
     - +1.619
     - +1.609
     - +4.977
     - +4.977
   * - candidates
     - +1.907
     - +1.923
     - +0.392
     - +0.387
   * - ghost
     - +2.663
     - +2.663
     - +1.016
     - +1.016
   * - reg_clk_to_clk
     - +5.339
     - +5.325
     - none
     - none
   * - resets
     - +6.903
     - +6.908
     - none
     - none
   * - clk_to_reg_clk
     - +6.988
     - +6.926
     - none
     - none
   * - register_port_inputs
     - +19.696
     - +19.616
     - +0.129
     - +0.137
   * - register_port_outputs
     - +24.483
     - +24.428
     - +0.504
     - +0.510

The classes that lose most setup slack are ``road_map_reads`` (0.18 ns), ``sram_writes`` (0.10 ns) and ``config_bus`` (0.05 ns), and hold in ``track_outputs`` gains 0.12 ns at ff_n40C_1v95. The worst paths of both releases are in the excerpts. Both columns come from the clean run (``runs/excerpts/eco_layer_counters.txt``).

The loss of ``road_map_reads`` was traced later, for release 1.2. The flat runs of both releases reported the two worst paths of the class with ``FLAT_TRACE`` set, and ``scripts/path_diff.py`` compared them row by row at ``ss_100C_1v60``. The worst path changed. Release 1.0's worst path, from ``u_road_map1.u_macro`` to ``g_pair[1].u_vote.vote_offsets[6]``, lost only 0.053 ns (0.978 to 0.925 ns). The path from ``u_road_map0.u_macro`` (``dout1[8]``) to ``g_pair[0].u_vote.vote_offsets[8]`` lost 0.267 ns (1.065 to 0.798 ns) and became the worst.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Release 1.0 (ns)
     - Release 1.1 (ns)
     - Cause
   * - ``clkbuf_7_10__f_clock_top95713`` (``clkinv_8``), launch clock
     - 0.284
     - 0.393
     - six ECO clock repeaters (``eco_clock_repeater_0_0`` to ``_10_0``, ``clkbuf_16``) on its net ``clknet_7_10__f_clock_top95713``, whose load rises from 0.137 to 0.227 pF and its slew from 0.257 to 0.416 ns
   * - ``clkbuf_leaf_90_clock_top95713`` (``buf_2``), wire and cell, to the SRAM's ``clk1``
     - 0.369
     - 0.461
     - the slower input slew from the stage above
   * - rest of the launch clock
     - 
     - +0.042 in all
     - the same added load, seen up the tree
   * - ``rebuffer84034`` and ``rebuffer84035``, data
     - 0.408
     - 0.440
     - net ``net84019``, whose route is unchanged, couples to the ECO's new wires beside it (``net100368`` of the scan chain, counter nets and ``eco_clock_*`` nets): coupling from 6.4 to 21.6 fF, total 37.6 to 51.1 fF
   * - capture clock
     - 
     - +0.022 in all, which adds slack
     - the same added load on the upper tree

The launch clock of ``u_road_map0``'s read port arrives 0.243 ns later and the data path takes 0.049 ns more. The capture clock arrives 0.022 ns later and the clock reconvergence pessimism grows by 0.002 ns, which give back 0.024 ns, so the path loses 0.267 ns after rounding. The counters' leaf buffers were hung on the branch that also clocks that SRAM, so the SRAM's read is launched later, and the capture side makes up only a tenth of it. ``FLAT_TRACE`` and the comparison are described in ``doc/checks.rst``, Flat timing across the levels.

How the layout was closed
-------------------------

- A fence over the counters made the detailed placer move 252 locked cells of release 1.0 out of it. The fence is now dropped before legalizing.
- Splicing scan runs onto a flop's own output net lengthened ``u_input.slot[1]`` and cost 1.7 ns of setup. Each splice now has a buffer at both ends.
- Counters clocked from the existing leaves, 100 to 500 um away, slowed those leaves by up to 1.2 ns and broke hold. The counters have their own leaf buffers, siblings of leaves in the same channel.
- The router moved neighbouring wires on met5 (83 nets changed). The changed nets are routed in a session of their own, in which every net with a met5 shape is special wiring and the router stays on met4 and below. No met5 shape changed after that.
- 30 pins broke the 0.5 ns slew limit, worst 1.99 ns (run at commit 0fbabbb). Reading the routed wires showed the cause: nets from the response register's channel to the scan links east of hit buffer 2 were routed 2.4 to 2.8 mm long for 0.2 to 0.5 mm of distance, because the column gap beside hit buffer 2, between y 874 and 974 um, has no vertical track left for new wires, and the repairs had placed their buffers on the straight line through it. The insertion now leads every new net between that channel and the east by repeaters at three waypoints, south through the gap and east through the channel between hit buffers 0 and 2 (29 nets, 91 repeaters, held against the repairs), and the splice cost counts that way. Nets between the channel and the north of hit buffer 2 take it only with 2 ns of slack to spare, so that five stay in the gap. After this, three slew misses were left on one tap net through the gap and on the clock.
- The clock net that fed three of the counters' leaves comes down through the same gap and was routed again longer (0.52 ns slew). The counters' clock now hangs only on tree nets whose driver lies in the channel. Leaf buffers of 44 flops beside their sibling, with no repeater, took the counters' clock 0.5 ns earlier (skew 0.523 ns), but sign-off's clock check then found their flops' clock slew at 237 ps at ``tt_025C_1v80`` against 150 ps, since each leaf drove 200 to 430 um of wire. Each leaf buffer now sits among its 22 flops, and one strong repeater beside the sibling feeds two of them. Sign-off's clock check then passes, and the skew is 0.733 ns, 67 ps inside its limit: the counters remain the latest flops, because their two stages follow the slow edge of the tree's net that they hang on.
- One net of release 1.0 (``net81292``, 0.48 ns in release 1.0) reached 0.54 ns from the coupling of new wires beside it. The routed repair now leaves free the nets of release 1.0 that break a limit before it, so that it may buffer them; in the run that showed it, that mended the net, and in the last run no net of release 1.0 broke a limit.
- The read-back found the ECO's abstract different from release 1.0's in the antenna areas of one pin, ``stub_data[49]``: the router had moved a met3 jog of that input's net while it made room for the new wires. The router may move the wires of nets of release 1.0 on met4 and below besides the 88 whose pins changed: sign-off's ``nets_rerouted``, which counts every net whose wiring differs from release 1.0's, the ECO's own nets included, is 3,318. Every net on a port of the block is now held as special wiring in the routing session, as the nets on met5 are, so that the wires behind the pins stay as they were.
- The first whole sign-off run of the ECO stopped in its power and drop checks: the new registers had unescaped brackets in their names, which the DEF and the extracted parasitics spelled apart. They are named as the netlist reader names release 1.0's registers.

Sign-off
--------

In the clean run (``runs/signoff_clean.rst``, Release 1.1), ``signoff run signoff/tsp_counters.toml`` ended in ``SIGNOFF PASS tsp_counters: 32 passed``, and ``signoff run --release`` on the same build ended the same way. The lines that matter for an ECO follow, with the goal items and figures of its ``report.json`` added in parentheses and on the indented lines:

::

    PASS  frozen       9 of 9 items passed
    PASS  goals        7 of 7 items passed
          cells_added 2017 (at most 3000), cells_removed 0 (at most 200), cells_moved 0 (at most 0)
          nets_rerouted = 3318, with no bound
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     3 of 3 items passed (lines 99.70%, branches 98.84%)
    PASS  mutants      2 of 2 items passed (29 of 30 over all modules, 19 of 20 in control logic)

The ``frozen`` check holds ports, pins, pin order, outline, placement and the clock tree to release 1.0's final DEF, with the new flops and the counters' clock buffers under ``except``, and every met5 and via4 shape unchanged. cells_resized is 0 as well. The mutants check left two survivors. Survivor 10 holds bit 27 of layer 7's count low, which the design's bench never reaches, and the wrap bench fails on it (``make wrap-eco-sim-survivor``). Survivor 100 is release 1.0's ``decode_step`` mutant, proved equivalent on the patched copy (``make miter-mutant-decode-step-eco``). Both are described in ``doc/checks.rst``, Survivors of release 1.1.
