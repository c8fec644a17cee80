Runs
====

Each row is a run that decided something. ``signoff.csv`` holds the main figures of the last whole sign-off runs, as ``signoff run --record`` wrote them. The record named in the last column gives the failing paths or report lines, the cause and the fix. Slacks are in ns at ``ss_100C_1v60`` for setup and ``ff_n40C_1v95`` for hold, overflow is in global-route edges or tracks as the record says, and area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Trial synthesis, P = 8 to 20
     - partition
     - synthesis
     - +0.12 (P = 16)
     - 0
     -
     -
     -
     - 165,670
     - ``trial_synthesis.rst``
   * - First placement
     - partition
     - placement
     - -0.174
     -
     - -0.458 (ghost inputs, before repair)
     - 0
     -
     -
     - ``trial_synthesis.rst``
   * - First route and sign-off
     - partition
     - GDS, sign-off without function
     - +0.494
     - 0
     - +0.085
     - 0
     - 0
     - 212,954
     - ``quarter_first_signoff.rst``
   * - Trial top placement
     - top
     - placement
     - -1.05
     - -7.93
     - +0.36 (ideal clocks)
     - 47,042 tracks
     -
     - 444,000
     - ``tsp_placement.rst``
   * - Top placement with fenced readout
     - top
     - placement
     - +1.07
     - 0
     - +0.37 (ideal clocks)
     - 1,708 tracks
     -
     - 438,000
     - ``tsp_placement.rst``
   * - First top routing, run 1
     - top
     - global route
     -
     -
     -
     - 965 edges
     -
     -
     - ``tsp_routing.rst``
   * - First top routing, run 5
     - top
     - GDS
     - +0.673 (+0.473 flat)
     - 0
     - +0.064 (+0.050 flat)
     - 0
     - 0
     - 451,420
     - ``tsp_routing.rst``
   * - Partition sign-off without the function group, after the first top routing
     - partition
     - GDS, sign-off
     - +0.421
     - 0
     - +0.107
     - 0
     - 0
     - 213,600
     - ``tsp_routing.rst`` (electrical failed at ``cand_data[4]``, 0.89 ns)
   * - First sign-off of the routed top without the function group
     - top
     - GDS, sign-off
     -
     -
     -
     - 0
     -
     -
     - ``tsp_routing.rst``, Sign-off findings (failed: port buffers, constant-net slew, antennas, unconstrained endpoints, unlisted crossings)
   * - Sign-off of the routed top without the function group
     - top
     - GDS, sign-off
     - +0.479
     - 0
     - +0.097
     - 0
     - 0
     - 454,670
     - ``excerpts/tsp_signoff_layout.txt``
   * - Whole sign-off of both levels
     - partition, top
     - GDS, whole sign-off
     - +0.442, +0.479
     - 0
     - +0.086, +0.097
     - 0
     - 0
     - 212,116, 454,674
     - ``excerpts/quarter_signoff_whole.txt``, ``excerpts/tsp_signoff_whole.txt``
   * - First clean ``make signoff`` (before the power window)
     - partition, top
     - GDS, whole sign-off, project checks
     - +0.442, +0.479
     - 0
     - +0.086, +0.097
     - 0
     - 0
     - 212,116, 454,674
     - ``signoff_clean.rst``, ``closure_findings.rst`` (both levels passed; the make failed on the congestion picture of a top without overflow)
   * - Power of each partition copy on the sustained traffic
     - partition, top
     - sign-off power and drop
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - Partition budgets raised to the routed top's figures
     - partition, top
     - global route
     - +0.322 (partition)
     - 0
     - +0.077 (partition)
     - 1 edge (top)
     -
     - 212,929 (partition)
     - ``closure_findings.rst`` (not adopted)
   * - Whole sign-off of both levels with ``--record``, power on the sustained traffic
     - partition, top
     - GDS, whole sign-off
     - +0.442, +0.479
     - 0
     - +0.086, +0.097
     - 0
     - 0
     - 212,116, 454,674
     - ``signoff.csv``
   * - Clean ``make signoff`` of commit ``7018c3b``, release 1.0
     - partition, top
     - GDS, whole sign-off, project checks, views
     - +0.442, +0.479 (+0.354 flat)
     - 0
     - +0.086, +0.097 (+0.082 flat)
     - 0
     - 0
     - 212,116, 454,674
     - ``signoff_clean.rst``, ``excerpts/signoff_clean.txt``, ``margins.rst``
   * - Flat timing with port budgets, first run
     - top with partitions
     - flat timing
     - +0.354
     - 0
     - +0.082
     -
     -
     -
     - ``closure_findings.rst`` (failed on six port groups over budget; made a report)
   * - Targets after the class figures were added
     - both
     - targets
     -
     -
     -
     -
     -
     -
     - ``closure_findings.rst`` (failed on an unparsed summary line; fixed)
   * - First read-back of the hand-off views
     - top
     - views
     -
     -
     -
     -
     -
     -
     - ``closure_findings.rst`` (model comparison failed at 20 ps in OpenSTA; layout tool's timer adopted)
   * - Release runs, ``signoff run --release``, on the clean build of ``7018c3b``
     - partition, top
     - whole sign-off, release bars
     - +0.442, +0.479
     - 0
     - +0.086, +0.097
     - 0
     - 0
     - 212,116, 454,674
     - ``signoff_clean.rst``, Release runs
   * - ECO, first insertion with a fence and in-database routing
     - top, release 1.1
     - routed
     - -1.669
     - -621
     - +0.082
     - 229
     - 0
     - -
     - ``eco_layer_counters.rst``, How the layout was closed
   * - ECO, own leaf buffers, in-database routing
     - top, release 1.1
     - final
     - +0.354
     - 0
     - +0.046
     - 229
     - 0 (83 nets changed on met5)
     - 469,581
     - ``eco_layer_counters.rst``, How the layout was closed
   * - ECO, changed nets routed with the met5 nets held, two routed repairs (commit 0fbabbb)
     - top, release 1.1
     - final
     - +0.354
     - 0
     - +0.117
     - 152
     - 0 (30 slew misses)
     - 471,839 (working build)
     - ``eco_layer_counters.rst``, How the layout was closed
   * - ECO, nets led round hit buffer 2, counters' leaf buffers beside their sibling (commit e2a88fa)
     - top, release 1.1
     - final, then whole sign-off
     - +0.356
     - 0
     - +0.112
     - 142
     - 0; sign-off failed on clock slew at the typical corner and on the names of the new registers, the read-back on one pin's antenna areas
     - 470,674 (working build)
     - ``eco_layer_counters.rst``, How the layout was closed
   * - ECO, leaf buffers among their flops, port nets held while routing; ``signoff run --record`` (commit 0ac497a)
     - top, release 1.1
     - whole sign-off
     - +0.444
     - 0
     - +0.106
     - 145
     - 0
     - 473,467 (sign-off's count)
     - ``eco_layer_counters.rst``, ``signoff.csv``
   * - Release 1.1, clean ``make signoff`` of both releases (commit 4915d75); the mutants check of ``tsp_counters`` left two survivors, answered by two checks added before the next run
     - partition, top, top release 1.1
     - whole sign-off, release bars
     - +0.442, +0.479, +0.444
     - 0
     - +0.086, +0.097, +0.106
     - 0, 0, 145
     - 0
     - 212,116, 454,674, 473,467 (sign-off's count)
     - ``signoff_clean.rst``, Release 1.1
   * - Release 1.1, clean ``make signoff`` of both releases (commit 34a5123)
     - partition, top, top release 1.1
     - whole sign-off, release bars
     - +0.442, +0.479, +0.444
     - 0
     - +0.086, +0.097, +0.106
     - 0, 0, 145
     - 0
     - 212,116, 454,674, 473,467 (sign-off's count)
     - ``signoff_clean.rst``, Release 1.1
   * - Release 1.2, budget check of both tops against release 1.2's split and against release 1.0's budgets, partition timed per port group, working build of 1b1a05d
     - partition, top, top release 1.1
     - flat timing
     - +0.221 (partition's least port group), +0.354, +0.356
     - 0
     - +0.080, +0.082, +0.081
     - -
     - -
     - -
     - ``partition_budgets.rst``
   * - Release 1.2, sign-off of the partition naming release 1.0's constraints, ``--only sdc``, working build of 1b1a05d
     - partition
     - sign-off's ``sdc`` check
     - -
     - -
     - -
     - -
     - -
     - -
     - ``partition_budgets.rst``, Release 1.2's budgets (failed as it must: budgets below those restated)
   * - Release 1.2, clean ``make signoff`` of the three releases (commit 1b1a05d); a read of the result found weak spots in the new checks, closed before the next run
     - partition, top, top release 1.1, partition at release 1.2's budgets
     - whole sign-off, release bars
     - +0.442, +0.479, +0.444, +0.247
     - 0
     - +0.086, +0.097, +0.106, +0.086
     - 0, 0, 145, 0
     - 0
     - 212,116, 454,674, 473,467, 212,116 (sign-off's count)
     - ``signoff_clean.rst``, Release 1.2; ``partition_budgets.rst``
   * - Release 1.2, clean ``make signoff`` of the three releases (commit 820951b)
     - partition, top, top release 1.1, partition at release 1.2's budgets
     - whole sign-off, release bars
     - +0.442, +0.479, +0.444, +0.247
     - 0
     - +0.086, +0.097, +0.106, +0.086
     - 0, 0, 145, 0
     - 0
     - 212,116, 454,674, 473,467, 212,116 (sign-off's count)
     - ``signoff_clean.rst``, Release 1.2; ``partition_budgets.rst``
   * - Release 1.1's power split by class, part and SRAM port, clean run of 820951b
     - top release 1.1
     - sign-off's power check, read by ``scripts/power_split.py``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_gating.rst``, Release 1.1 before gating
   * - Release 2.0, gated top, runs 1 to 5 of its layout
     - top
     - tree to routed
     - +0.310 (run 2) to +0.478 (run 5); -0.226 and -1.320 at global route in runs 2 and 3
     - 0 at the end
     - +0.064 (run 2), +0.079 (run 5)
     - 1 edge (run 3), 2,954 edges (run 4), 0 (run 5)
     - 0
     - 465,871 (run 5, ``layout.txt``)
     - ``power_gating.rst``, Layout of release 2.0
   * - Release 2.0, whole sign-off of the top with ``--record`` on the working build of run 5
     - top
     - whole sign-off
     - +0.582
     - 0
     - +0.077
     - 0
     - 0
     - 468,426 (sign-off's count)
     - ``power_gating.rst``, Release 2.0 after gating (156.788 mW); the figures in ``signoff.csv``
   * - Release 2.0, clean ``make signoff`` (commit d8ed864)
     - partition, top, partition at release 1.2's budgets
     - whole sign-off, release bars
     - +0.442, +0.582, +0.247
     - 0
     - +0.086, +0.077, +0.086
     - 0
     - 0
     - 212,116, 468,426, 212,116 (sign-off's count)
     - ``signoff_clean.rst``, Release 2.0; ``power_gating.rst``
   * - Release 2.0, function checks and mutants on the first gated RTL (ddd6fcb)
     - top
     - sign-off's lock, design, bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_gating.rst``, Sign-off runs of the working build (survivors 11 and 103)
   * - Release 2.0, ``decode_step`` miter with ``scan_en`` free
     - ``tsp_config``
     - miter proof
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_gating.rst``, Sign-off runs of the working build (failed: a shift-mode difference)
   * - Release 2.0, whole sign-off of the top with a copied partition run, layout run 5
     - top
     - whole sign-off
     - +0.582
     - 0
     - +0.077
     - 0
     - 0
     - 468,426
     - ``power_gating.rst``, Sign-off runs of the working build (failed: ``lvs``, ``levels``, ``record``; partitions left out of power)
   * - Release 2.0, ``signoff run --release`` on the clean build of d8ed864
     - top
     - release bars
     - +0.582
     - 0
     - +0.077
     - 0
     - 0
     - 468,426 (sign-off's count)
     - ``signoff_clean.rst``, Release 2.0
   * - Release 2.0, CI from fresh clones of d8ed864 (4 threads) and e998979 (8 threads)
     - both levels
     - CI's 35 steps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``doc/checks.rst``, Results (42 and 32 minutes, all passed)
   * - Release 2.1, layout runs e1 to e3, s1, c1 to c3, v1 to v3, w1 to w25 on the working build
     - top
     - routed and extracted (some stopped at global route)
     - -1.887 to +0.452
     - -
     - -
     - 0 to 3
     - -
     - -
     - ``spares_skew.rst``, Layout runs (skew 0.333 to 1.337 ns; w25 taken)
   * - Release 2.1, whole sign-off of the working build with layout run w4
     - partition, top, partition at release 1.2's budgets
     - whole sign-off and project checks
     - +0.046 (top)
     - 0
     - +0.037 (top)
     - 0
     - 0
     - 474,620 (top, sign-off's count)
     - ``spares_skew.rst`` (failed: ``antenna``, ``electrical``, ``record``; budget check 3 of 28 over, views-check on a timer note)
   * - Release 2.1, ``signoff run --only antenna,electrical`` on layout runs w8, w23 and w25
     - top
     - sign-off's antenna and electrical checks
     - -
     - -
     - -
     - -
     - -
     - -
     - ``spares_skew.rst``, Layout runs (w8: slew 0.569 ns at the first buffer's input, failed; w23: 1 antenna ratio and 12 clock pins up to 0.547 ns, failed; w25: both passed)
   * - Release 2.1, ``signoff run --only ... --record`` on the working build with run w25
     - top
     - the checks that give the recorded figures
     - +0.445
     - 0
     - +0.063
     - 0
     - -
     - 476,000
     - ``signoff.csv``
   * - Release 2.1, clean ``make signoff`` of 9cb7c1d
     - partition, top, partition at release 1.2's budgets
     - whole sign-off, project checks
     - +0.442, +0.445, +0.247
     - 0
     - +0.086, +0.063, +0.086
     - 0
     - 0
     - 212,116, 476,000, 212,116 (sign-off's count)
     - ``signoff_clean.rst``, Release 2.1
   * - Release 2.1, ``signoff run --release`` on the clean build of 9cb7c1d
     - top
     - release bars
     - +0.445
     - 0
     - +0.063
     - 0
     - 0
     - 476,000 (sign-off's count)
     - ``signoff_clean.rst``, Release 2.1
   * - Release 2.1, CI from a fresh clone of 165222a (6 threads)
     - both levels
     - CI's 37 steps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff_clean.rst``, Release 2.1 (36 minutes, all passed)
   * - Release 2.1, CI from a fresh clone of ff723f1 (8 threads)
     - both levels
     - CI's 37 steps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``, Using the project (32 minutes, all passed)
   * - Release 2.2, layout runs q1 to q3 and t1 to t11 in the working build
     - partition, top
     - whole sign-off
     - +0.543, +0.144
     - 0
     - +0.074, +0.045
     - 0
     - 0
     - 212,446, 466,351 (sign-off's count)
     - ``release_2_2.rst``, Layout runs
   * - Release 2.2, clean ``make signoff`` of aa8aafd (t10's layout)
     - partition, top, partition at release 1.2's budgets
     - whole sign-off, project checks
     - +0.543, +0.142, +0.485
     - 0
     - +0.074, +0.027, +0.074
     - 0
     - 0
     - 212,446, 466,351, 212,446 (sign-off's count)
     - ``signoff_clean.rst``, Release 2.2 (three SIGNOFF PASS; ``make targets`` failed on skew 0.913 ns and the partition power of the drop analysis)
   * - Release 2.2, clean ``make signoff`` of 46e11db
     - partition, top, partition at release 1.2's budgets
     - whole sign-off, project checks
     - +0.543, +0.144, +0.485
     - 0
     - +0.074, +0.045, +0.074
     - 0
     - 0
     - 212,446, 466,351, 212,446 (sign-off's count)
     - ``signoff_clean.rst``, Release 2.2
   * - Release 2.2, ``signoff run --release`` on the clean build of 46e11db
     - top
     - release bars
     - +0.144
     - 0
     - +0.045
     - 0
     - 0
     - 466,351 (sign-off's count)
     - ``signoff_clean.rst``, Release 2.2
   * - Release 2.2, ``signoff run --release`` of the partition on the clean build of 46e11db
     - partition
     - release bars
     - +0.543
     - 0
     - +0.074
     - 0
     - 0
     - 212,446 (sign-off's count)
     - ``signoff_clean.rst``, Release 2.2
   * - Release 2.2, CI from a fresh clone of aa8aafd (6 threads, t10's layout)
     - both levels
     - CI's 38 steps, stopped at ``targets``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff_clean.rst``, Release 2.2 (25 passed, then ``targets`` failed on skew 0.913 ns and the partition power of the drop analysis, 45 minutes)
   * - Release 2.2, CI from a fresh clone of 1fea15e (6 threads)
     - both levels
     - CI's 38 steps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff_clean.rst``, Release 2.2 (43 minutes, all passed)
   * - Release 2.2, CI from a fresh clone of 03e8223 (8 threads, documents added to 46e11db)
     - both levels
     - CI's 38 steps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``, Using the project (42 minutes, all passed)
   * - Release 2.2's RTL, reset sweep over register reads (one-off bench, not kept)
     - top RTL
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``register_reset_sweep.rst`` (errors at E to E+4, E+1 to E+5 back-to-back; normal ends only at E+4 and E+5)
   * - Release 2.2, CI from a fresh clone of 7892264 (8 threads, documents and a crossing reason changed)
     - both levels
     - CI's 38 steps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``, Using the project (33 minutes, all passed)
