Clean sign-off of both levels
=============================

This is the run behind release 1.0. It was made from a fresh clone of commit ``7018c3b``, with ``build`` an empty link to a folder under ``/var/cache`` and the locked limits beside the clone, by one command::

    make signoff THREADS=8

It started at 03:22 UTC and finished at 03:56 UTC on 2026-12-24, after 33 minutes, with exit 0. It rebuilt both levels from the RTL to GDS with the partition's views and the top's hand-off views, ran the whole sign-off of ``tsp_quarter`` and then of ``tsp`` in both modes, without ``--record``, so that the record check compared each level's figures with ``runs/signoff.csv``, and then ran every project check. ``runs/excerpts/signoff_clean.txt`` holds every check line of both sign-off runs and the project checks' results, written by ``scripts/excerpts.sh``.

Verdicts
--------

::

    SIGNOFF PASS tsp_quarter: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tsp: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsp_quarter``
     - ``tsp``
   * - Setup slack, worst of both modes and three corners (ns)
     - +0.442
     - +0.479
   * - Hold slack (ns)
     - +0.086
     - +0.097
   * - Die area (um2)
     - 319,375
     - 5,856,400
   * - Placed cells, diodes included (sign-off's ``placed_cells``)
     - 24,100
     - 44,578
   * - Power on the sustained workload (mW)
     - 11.277
     - 206.959
   * - Static drop, sign-off's own (%)
     - 0.018
     - 0.373
   * - Lines and branches covered (%)
     - 100.0, 100.0
     - 99.7, 98.8
   * - Mutants caught, all and control (%)
     - 100.0, 100.0 with the partition's own bench, 96.7 and 85.0 by the top's bench alone
     - 100.0, 95.0

The partition's figures include its ``[[extra_bench]]``, ``tb/quarter_tb.sv``, which the sign-off command counts except at a release. The top's one survivor, ``tsp_config.sv`` line 275, is proved equivalent by ``make miter-mutant-decode-step`` (``doc/checks.rst``, Equivalent mutants).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-quarter``, ``check-tsp``
     - floorplan and scan checks, 18 and 13 passed
   * - ``flat-timing``
     - four runs passed: +0.354 ns setup at ``ss_100C_1v60``, +0.082 ns hold at ``ff_n40C_1v95`` (shift), 18,974 flops, insertion 5.495 ns, skew 0.244 ns (``runs/excerpts/flat_timing.txt``)
   * - ``flat-timing-quarter``
     - four runs passed
   * - ``targets``
     - 33 passed, 0 failed, among them the summed drop of 0.283% on VDD and 0.274% on VSS
   * - ``views-check``, ``views-check-bad``
     - passed, and every read-back failed on its bad input
   * - ``equiv-final-quarter``, ``equiv-final-top``
     - both routed netlists proved equal to the RTL (exit 0)
   * - ``miter-mutant-decode-step``
     - equivalent
   * - ``scan-quarter-sim``, ``scan-top-sim``
     - 10 and 56 chains shifted their patterns
   * - ``xcheck``
     - passed

The four tap arrivals and every ghost path's slack at both corners, from the signed-off layout, are in ``runs/excerpts/htree.txt``. The margins of each class of path are in ``runs/margins.rst``.

Release runs
------------

``signoff run signoff/tsp_quarter.toml --release`` and ``signoff run signoff/tsp.toml --release`` were run on the clean run's build, in the same clone, after it ended. Both passed, with every release bar met, so release 1.0 is commit ``7018c3b``::

    SIGNOFF PASS tsp_quarter: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tsp: 31 passed; not applicable: frozen, rebuilt, faults

At a release the partition's mutants and coverage count the design's own bench alone, which caught 96.7% of all mutants and 85.0% of the control mutants, against bars of 26 of 30 and 14 of 20.

An earlier clean run, of commit ``c43219c``, passed both sign-off runs and every check but failed its make on the congestion picture, which a top without overflow had no report for. That is fixed in ``flow/tsp_congestion.tcl``. Its clone had no copy of the locked limits beside it, so the lock check was not applicable there.

CI was run from another fresh clone of the same commit with an empty ``HOME``: 28 steps passed in 27 minutes.

Release 1.1
-----------

This is the run behind release 1.1. It was made from a fresh clone of commit ``34a5123``, with ``build`` an empty link to a folder under ``/var/cache`` and the locked limits beside the clone, by one command::

    make signoff THREADS=8

It started at 23:12 UTC on 2026-12-24 and finished at 00:20 UTC on 2026-12-25, after 68 minutes, with exit 0. The flows of both levels, the ECO and the views took about 8 minutes, the sign-off runs of ``tsp_quarter``, ``tsp`` and ``tsp_counters`` about 9, 22 and 24 minutes, and the project checks 6. CI ran beside it from another fresh clone (``doc/checks.rst``). It rebuilt both levels of release 1.0 from the RTL to GDS with their views, then the ECO of release 1.1 from release 1.0's final database (``make eco-tsp views-eco``), ran the whole sign-off of ``tsp_quarter``, ``tsp`` and ``tsp_counters`` without ``--record``, so that the record check compared each with ``runs/signoff.csv``, and then every project check of both releases. ``runs/excerpts/signoff_release_1_1.txt`` holds every check line of the three sign-off runs and the project checks' results, and ``runs/excerpts/eco_layer_counters.txt`` the ECO's own figures, both written by ``scripts/eco_excerpts.sh``.

::

    SIGNOFF PASS tsp_quarter: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tsp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tsp_counters: 32 passed; not applicable: rebuilt, faults

::

    signoff: check-quarter passed
    signoff: check-tsp passed
    signoff: flat-timing passed
    signoff: flat-timing-quarter passed
    signoff: targets passed
    signoff: views-check passed
    signoff: views-check-bad passed
    signoff: equiv-final-quarter passed
    signoff: equiv-final-top passed
    signoff: miter-mutant-decode-step passed
    signoff: scan-quarter-sim passed
    signoff: scan-top-sim passed
    signoff: xcheck passed
    signoff: check-eco passed
    signoff: flat-timing-eco passed
    signoff: targets-eco passed
    signoff: views-check-eco passed
    signoff: equiv-final-eco passed
    signoff: scan-eco-sim passed
    signoff: xcheck-eco passed
    signoff: wrap-eco-sim passed
    signoff: wrap-eco-sim-bad passed
    signoff: wrap-eco-sim-survivor passed
    signoff: miter-mutant-decode-step-eco passed
    signoff: 68 minutes, exit 0

The figures of release 1.0 came out as in its own clean run: setup +0.442 ns and +0.479 ns, hold +0.086 ns and +0.097 ns, power 11.277 mW and 206.959 mW for ``tsp_quarter`` and ``tsp``. Those of release 1.1 (``tsp_counters``) are setup +0.444 ns, hold +0.106 ns, power 209.895 mW, 2,017 cells added, none removed, resized or moved, and 3,318 nets rerouted (``runs/eco_layer_counters.rst``).

``signoff run signoff/tsp_counters.toml --release`` was then run on the clean run's build, in the same clone: ``SIGNOFF PASS tsp_counters: 32 passed; not applicable: rebuilt, faults``, exit 0, in about 24 minutes with 8 threads. At a release the command counts only the design's own bench for coverage and mutants, and the figures were those of the run above.

An earlier clean run, of commit ``4915d75``, started at 21:24 UTC and ended after 72 minutes with the same three verdicts (29, 31 and 32 checks passed), all 22 project checks that existed then passing, and the same figures. ``signoff run --release`` on its build also ended in ``SIGNOFF PASS tsp_counters: 32 passed``. Its mutants check of ``tsp_counters`` left two survivors in the draw, which the two checks added at ``34a5123`` answer (``doc/checks.rst``, Survivors of release 1.1), so the run was made again with them.

Release 1.2
-----------

This is the run behind release 1.2. It was made from a fresh clone of commit ``820951b``, with ``build`` an empty link to a folder under ``/var/cache`` and the locked limits beside the clone, by one command::

    make signoff THREADS=8

It started at 04:40 UTC on 2026-12-25 and finished at 05:49 UTC, after 68 minutes, with exit 0. CI ran beside it from another fresh clone (``doc/checks.rst``). It rebuilt both levels of release 1.0 from the RTL to GDS with their views and release 1.1's ECO from release 1.0's final database, ran the whole sign-off of ``tsp_quarter``, ``tsp``, ``tsp_counters`` and ``tsp_quarter_budgets`` without ``--record``, so that the record check compared each with ``runs/signoff.csv``, and then every project check of the three releases. ``runs/excerpts/signoff_release_1_2.txt`` holds every check line of the four sign-off runs and the project checks' results, and ``runs/excerpts/partition_budgets.txt`` the budget checks of both tops, the partition's slack per port group, the split of each group's worst path and the layout digests, both written by ``scripts/budget_excerpts.sh``.

::

    SIGNOFF PASS tsp_quarter: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tsp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tsp_counters: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS tsp_quarter_budgets: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

All 29 project checks passed, the 24 of release 1.1's run and the five of release 1.2 (``budget-check-old``, ``budget-check-old-eco``, ``layout-digest``, ``layout-digest-eco`` and ``layout-digest-bad``), and ``flat-timing``, ``flat-timing-eco`` and ``flat-timing-quarter`` now include the port budget check and the partition's slack per port group::

    signoff: budget-check-old passed
    signoff: budget-check-old-eco passed
    signoff: layout-digest passed
    signoff: layout-digest-eco passed
    signoff: layout-digest-bad passed
    signoff: 68 minutes, exit 0

The figures of releases 1.0 and 1.1 came out as in their own clean runs. ``tsp_quarter_budgets``, release 1.0's partition database against release 1.2's budgets, gave setup +0.247 ns and hold +0.086 ns, with every other figure equal to ``tsp_quarter``'s. Every port group of every copy is within release 1.2's budgets on both tops, and six are over release 1.0's on both (``runs/partition_budgets.rst``). The DEF and GDS of the partition, of release 1.0's top and of release 1.1's top equal the released builds.

``signoff run signoff/tsp_quarter_budgets.toml --release`` was then run on the clean run's build, in the same clone: ``SIGNOFF PASS tsp_quarter_budgets: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults``, exit 0, in 7 minutes with 8 threads, with the figures of the run above.

An earlier clean run, of commit ``1b1a05d``, started at 02:51 UTC and ended after 75 minutes with the same four verdicts, the same 29 project checks passing and the same figures, and ``signoff run --release`` on its build also ended in ``SIGNOFF PASS tsp_quarter_budgets: 29 passed``. A read of its result found ways in which the new checks could pass on bad input (a figure of ``nan``, figure files left by an earlier run, a port group without a path, and a GDS copy that moved a via rather than a cell). ``7f20d69`` closed them (``doc/checks.rst``, Port budgets), so the run was made again.

Release 2.0
-----------

This is the run behind release 2.0. It was made from a fresh clone of commit ``d8ed864``, with ``build`` an empty link to a folder under ``/var/cache`` and the locked limits beside the clone, by one command::

    make signoff THREADS=8

It started at 09:10 UTC on 2026-12-25 and finished at 09:56 UTC, after 46 minutes, with exit 0. CI ran beside it from another fresh clone of the same commit. It rebuilt both levels from the RTL to GDS with the partition's views and the top's hand-off views, ran the whole sign-off of ``tsp_quarter``, ``tsp`` and ``tsp_quarter_budgets`` without ``--record``, so that the record check compared each with ``runs/signoff.csv``, and then every project check. ``runs/excerpts/signoff_release_2_0.txt`` holds every check line of the three sign-off runs and the project checks' results, ``power_release_2_0.txt`` the power split and the targets, and ``clock_gates_release_2_0.txt`` the gated branches of the tree, the earliest and latest flops and the port budgets, all written by ``scripts/release_excerpts.sh``.

::

    SIGNOFF PASS tsp_quarter: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tsp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tsp_quarter_budgets: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff: 46 minutes, exit 0

All 23 project checks passed. The partition's figures equal those of release 1.0, and its DEF and GDS equal release 1.0's (``make layout-digest``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsp``, release 2.0
   * - Setup and hold slack, both modes, three corners (ns)
     - +0.582, +0.077
   * - Flat setup and hold slack across both levels (ns)
     - +0.478, +0.079
   * - Insertion delay and skew over 19,255 ``clk`` flops, ``ss_100C_1v60`` (ns)
     - 5.911, 0.718
   * - Standard-cell area, sign-off's count (um2)
     - 468,426
   * - Power on the sustained workload (mW)
     - 156.788
   * - Static drop, sign-off's own, VDD (%)
     - 0.261
   * - Coverage of lines and branches
     - 99.7%, 98.8%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
   * - Port groups within release 1.2's budgets
     - 28 of 28, least max margin 0.181 ns
   * - Outline and pins against release 1.0's abstract
     - equal, 529 pins

The two survivors of the draw are survivor 11, bit 27 of layer 7's count held at 0, which ``make wrap-sim-survivor`` shows the wrap bench catching, and survivor 103, the ``decode_step`` mutant, which ``make miter-mutant-decode-step`` proves equivalent with ``scan_en`` at 0. The power split of this run equals that of the working build's record run, line for line but for the run folder (``runs/power_gating.rst``, Release 2.0 after gating).

``signoff run signoff/tsp.toml --release`` was then run on the clean run's build, in the same clone, with 8 threads: ``SIGNOFF PASS tsp: 31 passed; not applicable: frozen, rebuilt, faults``, exit 0, with the figures of the run above. The partition's layout is release 1.0's, whose own release run passed at ``7018c3b``, so it was not run again with ``--release``.

CI was run from another fresh clone of the same commit with an empty ``HOME``, beside this run: 35 steps passed in 42 minutes.

Release 2.1
-----------

This is the run behind release 2.1. It was made from a fresh clone of commit ``9cb7c1d``, with ``build`` an empty link to a folder under ``/var/cache``, by one command::

    make signoff THREADS=8

It started at 15:10 UTC on 2026-12-25 and finished at 15:56 UTC, after 45 minutes, with exit 0. CI ran beside it from another fresh clone. It rebuilt both levels from the RTL to GDS with the partition's views and the top's hand-off views, ran the whole sign-off of ``tsp_quarter``, ``tsp`` and ``tsp_quarter_budgets`` without ``--record``, so that the record check compared each with ``runs/signoff.csv`` (recorded from the working build of the same layout, ``runs/spares_skew.rst``), and then every project check. The excerpts in ``runs/excerpts/signoff_release_2_1.txt``, ``power_release_2_1.txt``, ``clock_gates_release_2_1.txt`` and ``spares_release_2_1.txt`` were written by ``scripts/release_excerpts.sh``.

::

    SIGNOFF PASS tsp_quarter: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tsp: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS tsp_quarter_budgets: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    signoff: 45 minutes, exit 0

The clone had no locked limits beside it, so the ``lock`` check of each level found nothing to compare and was not applicable. The clone was then moved beside the locked limits, and ``signoff run --only lock`` passed on all three configurations (3, 3 and 2 items). All 27 project checks passed, the spare map check, the free-track count and their failures on bad copies among them. The top's DEF equals that of the working build (``runs/spares_skew.rst``, run w25), and the partition's DEF and GDS equal release 1.0's (``make layout-digest``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsp``, release 2.1
   * - Setup and hold slack, both modes, three corners (ns)
     - +0.445, +0.063
   * - Flat setup and hold slack across both levels (ns)
     - +0.380, +0.073
   * - Insertion delay and skew over 19,311 ``clk`` flops, ``ss_100C_1v60`` (ns)
     - 5.738, 0.566 (goal 0.4, missed)
   * - Standard-cell area, sign-off's count (um2)
     - 476,000
   * - Power on the sustained workload (mW)
     - 157.370
   * - Static drop, sign-off's own, VDD (%)
     - 0.262
   * - Coverage of lines and branches
     - 99.7%, 98.8%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
   * - Port groups within release 1.2's budgets
     - 28 of 28, least max margin 0.340 ns
   * - Outline and pins against release 1.0's abstract
     - equal, 529 pins
   * - Spare cells
     - 754 in 46 islands, matching ``flow/spare_plan.txt``
   * - Free tracks at the narrowest window of the path to the response register
     - 21

The two survivors of the draw are those of release 2.0 (survivors 11 and 103), caught by the wrap bench and proved equivalent by the miter as there.

``signoff run signoff/tsp.toml --release`` was then run on the clean run's build, in the moved clone beside the locked limits, with 8 threads: ``SIGNOFF PASS tsp: 31 passed; not applicable: frozen, rebuilt, faults``, exit 0, with the figures of the run above. The partition's layout is release 1.0's, whose own release run passed at ``7018c3b``, so it was not run again with ``--release``.

CI was run from another fresh clone of commit ``165222a``, whose flow and checks equal those of ``9cb7c1d``, with an empty ``HOME``, beside this run: 37 steps passed in 36 minutes with 6 threads.

Release 2.2
-----------

This is the run behind release 2.2. It was made from a fresh clone of commit ``46e11db``, beside the locked limits, with ``build`` an empty link to a folder under ``/var/cache``, by one command::

    make signoff THREADS=8

It started at 05:13 UTC on 2026-12-26 and finished at 06:12 UTC, after 59 minutes, with exit 0. CI ran beside it from another fresh clone. It rebuilt both levels from the RTL to GDS with the partition's views and the top's hand-off views, ran the whole sign-off of ``tsp_quarter``, ``tsp`` and ``tsp_quarter_budgets`` without ``--record``, so that the record check compared each with ``runs/signoff.csv`` (recorded from the working build of the same layout, ``runs/release_2_2.rst``, run t11), and then every project check. The excerpts in ``runs/excerpts/signoff_release_2_2.txt``, ``power_release_2_2.txt``, ``clock_gates_release_2_2.txt`` and ``spares_release_2_2.txt`` were written by ``scripts/release_excerpts.sh``.

::

    SIGNOFF PASS tsp_quarter: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tsp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tsp_quarter_budgets: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff: 59 minutes, exit 0

The clone stood beside the locked limits, so the ``lock`` check compared each configuration with them and passed. All 29 project checks passed, the ``SHIFT``-write bench and its failure on a bad copy among them. The partition's DEF and GDS have the digests of ``tests/cases/layout_digests_2_2.txt`` (``make layout-digest``), taken from the working build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsp``, release 2.2
   * - Partition setup and hold slack, at release 1.0's and release 1.2's budgets (ns)
     - +0.543 and +0.485, +0.074
   * - Setup and hold slack, both modes, three corners (ns)
     - +0.144, +0.045
   * - Flat setup and hold slack across both levels (ns)
     - +0.037, +0.041
   * - Insertion delay and skew over 19,311 ``clk`` flops, ``ss_100C_1v60`` (ns)
     - 5.703, 0.686 (goal 0.4, missed)
   * - Standard-cell area, sign-off's count (um2)
     - 466,351
   * - Power on the sustained workload (mW)
     - 155.507
   * - Static drop, sign-off's own, VDD (%)
     - 0.264
   * - Coverage of lines and branches
     - 99.7%, 98.8%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
   * - Port groups within release 1.2's budgets
     - 28 of 28, least max margin 0.137 ns (vote inputs of ``u_quarter2``)
   * - Outline and pins against release 1.0's abstract
     - equal, 529 pins
   * - Spare cells
     - 754 in 46 islands, matching ``flow/spare_plan.txt``
   * - Free tracks at the narrowest window of the path to the response register
     - 19

The two survivors of the draw are those of release 2.0 (survivors 11 and 103), caught by the wrap bench and proved equivalent by the miter as there.

``signoff run signoff/tsp.toml --release`` was then run on the clean run's build, in the same clone beside the locked limits, with 6 threads, while the project checks ran: ``SIGNOFF PASS tsp: 31 passed; not applicable: frozen, rebuilt, faults``, exit 0, after 29 minutes, with the figures of the run above. Because release 2.2 lays the partition out again, ``signoff run signoff/tsp_quarter.toml --release`` was run on the same build after it, with 8 threads: ``SIGNOFF PASS tsp_quarter: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults``, exit 0, after 14 minutes.

CI was run from another fresh clone of commit ``1fea15e``, whose flow and checks equal those of ``46e11db`` (which adds only the recorded figures), with an empty ``HOME``, beside this run: 38 steps passed in 43 minutes with 6 threads.

An earlier clean run of release 2.2's first layout, from commit ``aa8aafd`` (run t10 of ``runs/release_2_2.rst``), started at 03:50 UTC and ended after 66 minutes with exit 1. It gave ``SIGNOFF PASS`` for ``tsp_quarter`` (29 checks), ``tsp`` (31) and ``tsp_quarter_budgets`` (29), and 28 of 29 project checks passed; ``make targets`` failed::

    FAIL skew_func_ss_100C_1v60: 0.913 ns over 19311 flops against at most 0.8 (1.391 ns with both derates)
    FAIL ir_partition_power: the top's solve loads each partition with 11.300 mW, and build/signoff/tsp_quarter/report.json measured 10.921 mW (from 10.921 to 11.140 mW allowed)

CI from a fresh clone of the same commit stopped at the same target. Both causes and their fix are run t11 of ``runs/release_2_2.rst``.
