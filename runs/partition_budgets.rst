Partition port budgets at the routed tops
=========================================

Release 1.0's partition budgets were exceeded by six port groups at the routed top, by up to 1.45 ns, while every path met timing. Release 1.2 derives three budgets anew so that the tops of releases 1.0 and 1.1 and release 1.0's partition layout all meet them, and keeps both layouts as released (``doc/partition_budgets.rst``, Release 1.2 split). This record gives the figures of every group at both releases and both corners, the cause of each excess, and the checks that show the result.

The figures come from the flat timing runs of the clean run in ``runs/signoff_clean.rst`` (Release 1.2): ``make flat-timing`` on release 1.0's top and ``make flat-timing-eco`` on release 1.1's, each on the extracted parasitics of both levels. The split of each path comes from ``scripts/budget_split.py`` on the worst paths that those runs write (``func_ss_100C_1v60.port_paths.rpt``) and on each top's DEF, which ``scripts/budget_excerpts.sh`` ran on the clean run's build. Excerpts are in ``runs/excerpts/partition_budgets.txt``, and the working build before the clean run gave the same figures and splits.

Figures of every group
----------------------

Each figure is in ns from the copy's mean clock arrival. The max budget binds at ``ss_100C_1v60`` and the min budget at ``ff_n40C_1v95``, and the other corner is given beside them.

.. list-table::
   :header-rows: 1

   * - Copy
     - Ports
     - 1.0 max at ss
     - 1.0 max at ff
     - 1.0 min at ss
     - 1.0 min at ff
     - 1.1 max at ss
     - 1.1 max at ff
     - 1.1 min at ss
     - 1.1 min at ff
   * - ``u_quarter0``
     - votes
     - 3.669
     - 1.284
     - 0.629
     - 0.231
     - 3.717
     - 1.298
     - 0.659
     - 0.240
   * - ``u_quarter0``
     - ``rst_n``
     - 1.468
     - 0.520
     - 0.813
     - 0.289
     - 1.484
     - 0.526
     - 0.829
     - 0.294
   * - ``u_quarter0``
     - configuration in
     - 3.485
     - 1.237
     - 1.109
     - 0.395
     - 3.585
     - 1.269
     - 1.127
     - 0.400
   * - ``u_quarter0``
     - ``cfg_rdata``
     - 3.465
     - 0.977
     - 1.015
     - 0.331
     - 3.443
     - 0.970
     - 0.991
     - 0.323
   * - ``u_quarter0``
     - candidates (over 1.0 budget)
     - 5.332
     - 1.658
     - 0.567
     - 0.115
     - 5.317
     - 1.653
     - 0.550
     - 0.109
   * - ``u_quarter0``
     - ghost out
     - 3.312
     - 0.995
     - 2.304
     - 0.792
     - 3.312
     - 0.995
     - 2.304
     - 0.792
   * - ``u_quarter0``
     - ghost in
     - 3.148
     - 1.016
     - 0.765
     - 0.253
     - 3.148
     - 1.016
     - 0.765
     - 0.253
   * - ``u_quarter1``
     - votes
     - 5.011
     - 1.752
     - 0.963
     - 0.381
     - 5.074
     - 1.774
     - 0.976
     - 0.385
   * - ``u_quarter1``
     - ``rst_n``
     - 2.765
     - 0.977
     - 1.945
     - 0.687
     - 2.782
     - 0.983
     - 1.960
     - 0.692
   * - ``u_quarter1``
     - configuration in (over 1.0 budget)
     - 4.066
     - 1.489
     - 2.073
     - 0.745
     - 4.086
     - 1.517
     - 2.091
     - 0.751
   * - ``u_quarter1``
     - ``cfg_rdata`` (over 1.0 budget)
     - 5.452
     - 1.654
     - 1.268
     - 0.396
     - 5.434
     - 1.648
     - 1.243
     - 0.388
   * - ``u_quarter1``
     - candidates
     - 4.689
     - 1.350
     - 0.930
     - 0.241
     - 4.674
     - 1.345
     - 0.913
     - 0.236
   * - ``u_quarter1``
     - ghost out
     - 3.368
     - 1.011
     - 2.296
     - 0.791
     - 3.367
     - 1.011
     - 2.296
     - 0.791
   * - ``u_quarter1``
     - ghost in
     - 3.388
     - 1.078
     - 0.683
     - 0.229
     - 3.388
     - 1.078
     - 0.683
     - 0.229
   * - ``u_quarter2``
     - votes
     - 5.687
     - 1.990
     - 1.444
     - 0.543
     - 5.751
     - 2.012
     - 1.457
     - 0.547
   * - ``u_quarter2``
     - ``rst_n``
     - 2.769
     - 0.962
     - 1.901
     - 0.675
     - 2.786
     - 0.968
     - 1.917
     - 0.680
   * - ``u_quarter2``
     - configuration in (over 1.0 budget)
     - 4.434
     - 1.598
     - 2.085
     - 0.751
     - 4.453
     - 1.625
     - 2.103
     - 0.757
   * - ``u_quarter2``
     - ``cfg_rdata`` (over 1.0 budget)
     - 5.302
     - 1.596
     - 1.520
     - 0.485
     - 5.280
     - 1.590
     - 1.495
     - 0.477
   * - ``u_quarter2``
     - candidates
     - 3.817
     - 1.221
     - 0.706
     - 0.172
     - 3.802
     - 1.216
     - 0.689
     - 0.167
   * - ``u_quarter2``
     - ghost out
     - 3.367
     - 1.011
     - 2.297
     - 0.791
     - 3.367
     - 1.011
     - 2.297
     - 0.791
   * - ``u_quarter2``
     - ghost in
     - 3.387
     - 1.077
     - 0.681
     - 0.228
     - 3.387
     - 1.077
     - 0.681
     - 0.228
   * - ``u_quarter3``
     - votes
     - 4.611
     - 1.635
     - 1.110
     - 0.396
     - 4.660
     - 1.652
     - 1.128
     - 0.402
   * - ``u_quarter3``
     - ``rst_n``
     - 1.466
     - 0.513
     - 0.722
     - 0.264
     - 1.483
     - 0.518
     - 0.737
     - 0.269
   * - ``u_quarter3``
     - configuration in
     - 3.782
     - 1.418
     - 1.145
     - 0.413
     - 3.868
     - 1.445
     - 1.163
     - 0.419
   * - ``u_quarter3``
     - ``cfg_rdata`` (over 1.0 budget)
     - 4.578
     - 1.358
     - 1.216
     - 0.347
     - 4.556
     - 1.350
     - 1.191
     - 0.339
   * - ``u_quarter3``
     - candidates
     - 4.393
     - 1.370
     - 0.542
     - 0.100
     - 4.378
     - 1.365
     - 0.525
     - 0.094
   * - ``u_quarter3``
     - ghost out
     - 3.310
     - 0.994
     - 2.304
     - 0.791
     - 3.310
     - 0.994
     - 2.304
     - 0.791
   * - ``u_quarter3``
     - ghost in
     - 3.147
     - 1.016
     - 0.764
     - 0.253
     - 3.147
     - 1.016
     - 0.764
     - 0.253

Release 1.1 moves the figures by at most 0.10 ns, because its top differs from release 1.0's only by the ECO's cells and the clock arrivals that they shift. The six groups over release 1.0's budgets are the same at both releases.

Split of the worst paths
------------------------

The clock column is the launching register's arrival less the copy's mean for an input, and the copy's mean less the capturing register's arrival for an output. Top cells include the launching register's clock-to-output for an input. The delay cells that hold repair put in front of a capturing register are counted apart. Across the pin is the wire that crosses the partition's pin, on both sides of it. The clock, the top's cells and wires, the wire across the pin and the setup add up to the figure within 4 ps. The distance is Manhattan, from the top's register to the top cell next to the pin, and the second figure is the length along the top's cells in their order on the path.

.. list-table::
   :header-rows: 1

   * - Copy, ports
     - Release
     - Figure
     - Clock
     - Top cells
     - Hold cells
     - Top wires
     - Across the pin
     - Setup
     - Partition side
     - Distance, along the cells (um)
     - Slowest top cell
   * - ``u_quarter0``, candidates
     - 1.0
     - 5.332
     - 0.281
     - 3.358
     - 1.188
     - 0.058
     - 0.005
     - 0.441
     - 1.400
     - 639, 740
     - ``hold102503`` (dlygate4sd3_1), 1.188
   * - ``u_quarter0``, candidates
     - 1.1
     - 5.317
     - 0.265
     - 3.358
     - 1.188
     - 0.058
     - 0.005
     - 0.441
     - 1.400
     - 639, 740
     - ``hold102503`` (dlygate4sd3_1), 1.188
   * - ``u_quarter1``, configuration in
     - 1.0
     - 4.066
     - 0.234
     - 3.728
     - 0.000
     - 0.103
     - 0.000
     - 0.000
     - 3.099
     - 1517, 1618
     - ``u_config.shift_wdata[10]$_DFFE_PP_`` (sdfxtp_2), 0.921
   * - ``u_quarter1``, configuration in
     - 1.1
     - 4.086
     - 0.254
     - 3.728
     - 0.000
     - 0.103
     - 0.000
     - 0.000
     - 3.099
     - 1517, 1618
     - ``u_config.shift_wdata[10]$_DFFE_PP_`` (sdfxtp_2), 0.921
   * - ``u_quarter2``, configuration in
     - 1.0
     - 4.434
     - 0.234
     - 4.097
     - 0.000
     - 0.067
     - 0.035
     - 0.000
     - 2.354
     - 1764, 1867
     - ``u_config.shift_wdata[5]$_DFFE_PP_`` (sdfxtp_2), 0.754
   * - ``u_quarter2``, configuration in
     - 1.1
     - 4.453
     - 0.255
     - 4.097
     - 0.000
     - 0.067
     - 0.035
     - 0.000
     - 2.354
     - 1764, 1867
     - ``u_config.shift_wdata[5]$_DFFE_PP_`` (sdfxtp_2), 0.754
   * - ``u_quarter1``, ``cfg_rdata``
     - 1.0
     - 5.452
     - 0.248
     - 3.403
     - 1.230
     - 0.118
     - 0.004
     - 0.449
     - 1.348
     - 1377, 2144
     - ``_22667_`` (or4_1), 1.260
   * - ``u_quarter1``, ``cfg_rdata``
     - 1.1
     - 5.434
     - 0.231
     - 3.403
     - 1.230
     - 0.118
     - 0.004
     - 0.449
     - 1.348
     - 1377, 2144
     - ``_22667_`` (or4_1), 1.260
   * - ``u_quarter2``, ``cfg_rdata``
     - 1.0
     - 5.302
     - 0.272
     - 3.256
     - 1.197
     - 0.131
     - 0.001
     - 0.444
     - 1.258
     - 2091, 2096
     - ``_22671_`` (or4_1), 1.386
   * - ``u_quarter2``, ``cfg_rdata``
     - 1.1
     - 5.280
     - 0.248
     - 3.256
     - 1.197
     - 0.131
     - 0.001
     - 0.444
     - 1.259
     - 2091, 2096
     - ``_22671_`` (or4_1), 1.386
   * - ``u_quarter3``, ``cfg_rdata``
     - 1.0
     - 4.578
     - 0.272
     - 2.612
     - 1.197
     - 0.052
     - 0.001
     - 0.444
     - 1.261
     - 989, 1016
     - ``_22671_`` (or4_1), 1.414
   * - ``u_quarter3``, ``cfg_rdata``
     - 1.1
     - 4.556
     - 0.249
     - 2.612
     - 1.197
     - 0.052
     - 0.001
     - 0.444
     - 1.261
     - 989, 1016
     - ``_22671_`` (or4_1), 1.414

Causes
------

Configuration inputs of ``u_quarter1`` and ``u_quarter2`` (4.066 and 4.434 ns against 4.0). ``u_config`` sits in the south-west corner, and the bus reaches these copies over 1.5 and 1.8 mm. Each bit is broadcast to all four copies, and the worst path passes ten buffers and inverters after the launching register (``load_slew*``, ``rebuffer*``, ``vote_north*``), whose clock-to-output under its load takes 0.75 to 0.92 ns. The top's wires show only 0.07 to 0.10 ns, because the distance is paid in the buffers' delays, and no detour shows (the length along the cells is within 7% of the distance). The cause is the distance from ``u_config`` to the copies, with the fan-out of the broadcast.

``cfg_rdata`` of ``u_quarter1`` to ``u_quarter3`` (5.452, 5.302 and 4.578 ns against 4.0). The four copies' words are ORed in front of ``u_config.shift_read`` (``rtl/tsp.sv``), and the OR is a single ``or4_1`` whose output takes 1.26 to 1.41 ns at the slow corner. Hold repair has put a ``dlygate4sd3_1`` of 1.2 ns in front of each ``shift_read`` register, and that delay cell lies on every copy's path. The rest is the return distance of 1.0 to 2.1 mm and the register's setup of 0.44 ns. ``u_quarter1``'s path has a detour: 1.38 mm from the pin to the register, but 2.14 mm along its cells. The cause is the OR of the four words with its weak driver and the hold delay cell, and for ``u_quarter1`` and ``u_quarter2`` also the distance.

Candidates of ``u_quarter0`` (5.332 ns against 5.0). The capture register ``u_merge.entry[31]`` is only 0.64 mm from the pin. ``cand_valid`` steers which merge entries load, so it passes ten top cells (3.36 ns), most of them the logic in front of the merge's entries with fan-outs of up to ten, then a hold delay cell of 1.19 ns that hold repair put in front of the entry's D pin, then 0.44 ns of setup. The capturing register's clock is also 0.28 ns earlier than the copy's mean. The cause is other than distance: the merge's logic behind ``cand_valid`` and the hold delay cell at the capture register.

The weak driver among these causes is the top's ``or4_1``. The partition's output buffers on these paths take 0.39 to 0.44 ns and lie on its side of the split.

Release 1.2's budgets
---------------------

The budget check with release 1.2's budgets passes on both tops (all 28 timed groups of the four copies). With release 1.0's budgets it fails on both, and ``make budget-check-old-eco`` keeps that failure as a check. ``make flat-timing-eco BUDGET_SDC=constraints/tsp_quarter_func.sdc`` on the working build before the clean run ended as follows::

    budget check: FAIL, 6 of 28 port groups over budget: u_quarter0 cand_valid cand_data[*]; u_quarter1 cfg_write cfg_addr[*] cfg_wdata[*]; u_quarter1 cfg_rdata[*]; u_quarter2 cfg_write cfg_addr[*] cfg_wdata[*]; u_quarter2 cfg_rdata[*]; u_quarter3 cfg_rdata[*]
    make[1]: *** [scripts/targets.mk:51: flat-timing] Error 1
    make: *** [flow/tsp_counters.mk:206: flat-timing-eco] Error 2

The partition's worst slack on each group at the new budgets comes from ``make flat-timing-quarter``, which times release 1.0's partition database against ``constraints/tsp_quarter_budgets.sdc``. At ``ss_100C_1v60`` the setup slack is 0.221 ns on the configuration inputs, 0.686 ns on ``cfg_rdata`` and 0.377 ns on the candidates, and the hold slack at ``ff_n40C_1v95`` is 0.320, 0.190 and 0.226 ns. The partition's sign-off against these budgets, ``signoff/tsp_quarter_budgets.toml``, passes with a setup slack of +0.247 ns and a hold slack of +0.086 ns. The sign-off command's own extraction gives it more setup slack than the flat run's 0.221 ns on the same database.

Named with release 1.0's constraints instead, the same configuration fails its ``sdc`` check, as it must. This was run once, on the working build, with a copy of the configuration under the build folder and ``--only sdc``. It is not repeated by a project check, since it would test the sign-off command's own check::

    FAIL  sdc          18 of 20 items passed, 187 s
            fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 12 more: [0, 4] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 4.65)
            fail output_delay/func: cand_data[0], cand_data[10], cand_data[11] and 14 more: [0, 5] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 5.75); cfg_rdata[0], cfg_rdata[10], cfg_rdata[1] and 6 more: [0, 4] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 6.15)

Layouts unchanged
-----------------

``make layout-digest`` compares the partition's and the top's DEF and GDS that make builds with digests of a build of commit ``7018c3b`` (``tests/cases/layout_digests_1_0.txt``), and ``make layout-digest-eco`` compares release 1.1's with the clean run of ``34a5123`` (``tests/cases/layout_digests_1_1.txt``). The DEF digests leave out comment lines, and the GDS digests read the dates of the library and of each structure as zeros. The layouts hold no other date. The build of ``7018c3b`` (6 threads) and the clean runs of 4915d75 and 34a5123 (8 threads) and CI's build (4 threads) gave the same digests. ``make layout-digest-bad`` moves one cell of the partition by one site in a copy of the DEF and the reference of one logic cell by 0.46 um in a copy of the GDS, and both comparisons must fail. The lines below are from the working build. Its first version of the GDS copy moved a via's reference, and it now takes the first reference of a cell other than a filler, tap or decap (``sky130_fd_sc_hd__o22ai_4`` here)::

    moved: - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 310500 266560 ) N ; -> - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 310960 266560 ) N ;
    layout digest: FAIL quarter_def build/checks/layout_digest_bad/moved.def differs: 66b0f2bd... here, 8c483195... in tests/cases/layout_digests_1_0.txt
    moved: a reference of sky130_fd_sc_hd__o22ai_4 from (557520, 255680) to (557980, 255680) in database units
    layout-digest-bad: quarter_def with a moved cell failed as it must
    layout-digest-bad: quarter_gds with a moved cell failed as it must

What is not covered
-------------------

- The split rests on one worst path per group and copy, at the slow corner. Other paths of a group can take their time differently.
- The partition's flow still reads release 1.0's budgets, so a partition laid out again must take release 1.2's into its flow constraints by hand (``doc/partition_budgets.rst``, Release 1.2 split).
- The configuration inputs leave the smallest margins of the new split, 0.197 ns to the top and 0.221 ns to the partition at the slow corner.
- The sign-off of ``tsp_quarter_budgets`` notes that the design's flow constraints name ``constraints/tsp_quarter_func.sdc``, which its functional mode does not list. That is so by design, because the layout was made against release 1.0's budgets and is signed off here against release 1.2's.
