Power of both levels and the summed drop
========================================

The power check of the sign-off command was run on the final layouts of both levels, on the RTL and bench of commit ``c43219c`` and the bench's workload run (``+test=workload +seed=1``). Each run below was started from the project's root with ``--only power,ir -j 3``. The layouts, netlists and parasitics were the same in every run.

.. list-table::
   :header-rows: 1

   * - Run folder
     - Level
     - Activity taken from
     - ``power_mw``
   * - ``build/power_quarter``
     - partition
     - ``u_quarter0``, the whole run (0 to 165,788 ns)
     - 9.089
   * - ``build/power_q0_window`` to ``build/power_q3_window``
     - partition
     - each copy in turn, from 63,815 to 163,600 ns
     - 11.180 to 11.277
   * - ``build/power_quarter_final``
     - partition
     - the committed configuration, ``--only ir``
     - not given
   * - ``build/power_top``
     - top
     - the whole run
     - 152.384
   * - ``build/power_top_window``
     - top
     - from 63,815 to 163,600 ns
     - 161.849

The per-copy and top runs used temporary copies of the configurations and design files that differ only in ``"instance"``, the ``[power]`` window and a copy of the bench as committed in ``c43219c``. Every run annotated 100% of the pins (91,135 in the partition, 151,394 in the top).

Power by class
--------------

All figures are in mW at ``tt_025C_1v80``. Internal, switching and leakage power leave out the 6 mW that ``signoff/tsp.limits.toml`` adds to each SRAM, which the macro figure includes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, whole run
     - Partition, sustained, ``u_quarter2``
     - Top, whole run
     - Top, sustained
   * - ``power_mw``
     - 9.089
     - 11.277
     - 152.384
     - 161.849
   * - ``clock_power_mw``
     - 3.522
     - 4.143
     - 18.099
     - 18.099
   * - ``sequential_power_mw``
     - 4.226
     - 4.825
     - 29.472
     - 30.041
   * - ``combinational_power_mw``
     - 1.341
     - 2.309
     - 14.628
     - 23.487
   * - ``macro_power_mw``
     - 0
     - 0
     - 90.184
     - 90.222
   * - ``internal_power_mw``
     - 6.001
     - 7.009
     - 80.932
     - 83.487
   * - ``switching_power_mw``
     - 3.087
     - 4.268
     - 23.343
     - 30.253
   * - ``leakage_power_mw``
     - 0.00007
     - 0.00007
     - 0.109
     - 0.109

Top by hierarchy
----------------

The table sums ``power/instances.tsv`` of the two top runs by the instance names. Synthesis flattened the logic, so only registers and named cells can be assigned to a module. Unnamed logic and the repair buffers stand under the other top-level cells. The vote broadcast is the vote registers of ``g_pair[0]`` to ``g_pair[3]`` and the 352 ``vote_north`` and ``vote_south`` repeaters.

.. list-table::
   :header-rows: 1

   * - Part
     - Whole run (mW)
     - Sustained (mW)
   * - ``u_quarter0`` to ``u_quarter3``, each
     - 0
     - 0
   * - SRAMs, Liberty
     - 42.184
     - 42.222
   * - SRAMs, 6 mW each from the limits
     - 48.000
     - 48.000
   * - Readout (``u_readout``)
     - 14.256
     - 14.588
   * - Vote broadcast
     - 1.447
     - 1.929
   * - Clock tree
     - 18.099
     - 18.099
   * - ``u_config``
     - 7.839
     - 7.836
   * - ``u_hit_store``, ``u_merge``, ``u_input``, ``u_record``
     - 6.440
     - 6.604
   * - ``u_reg_port`` and the reset synchronizers
     - 0.092
     - 0.091
   * - Other top-level cells
     - 14.026
     - 22.479

In these runs the partitions count 0 mW, because the sign-off command takes a hardened block's power from the block's own whole run under ``build/signoff``, and there was none. A temporary configuration that named ``build/power_q2_window/report.json`` as the partition's ``report`` did not change that. The whole sign-off recorded in ``runs/signoff.csv`` gave the top 188.739 mW, which is 152.384 mW plus 4 x 9.089 mW. With the partition's new figure the top's sustained power is 161.849 + 4 x 11.277 = 206.96 mW. The whole sign-off of both levels with the windows below, recorded in ``runs/signoff.csv``, then gave 11.277 mW for the partition and 206.959 mW for the top in one run each.

Partition copies
----------------

All four copies take the same ``vote_data`` and ``vote_start``. They differ in the roads that each finds in its own quarter and in the ghost exchange. Copies 0 and 3 have ``ghost_b_in`` tied to 0 at the sector's edges. The toggle counts come from a simulation of the RTL with the simulator's activity output, over the same window.

.. list-table::
   :header-rows: 1

   * - Copy
     - ``power_mw``
     - ``switching_power_mw``
     - ``combinational_power_mw``
     - RTL toggles
   * - ``u_quarter0``
     - 11.180
     - 4.195
     - 2.219
     - 4,324,124
   * - ``u_quarter1``
     - 11.260
     - 4.255
     - 2.294
     - 4,655,482
   * - ``u_quarter2``
     - 11.277
     - 4.268
     - 2.309
     - 4,742,128
   * - ``u_quarter3``
     - 11.185
     - 4.199
     - 2.222
     - 4,430,746

Cause
-----

The workload loads 64 windows, 32 shifts and 80 road-map words through the register port before its 400 events start. The run prints::

    [63814.6 ns] tables loaded: 64 windows, 32 shifts, 80 road-map words
    [63814.6 ns] workload: 400 events, one every 28 cycles, every fourth at the full stub rate
    [165057.8 ns] workload: 404 records checked

No hit reaches the partitions in the first 38% of the run, so the average over the whole run fell to 9.089 mW. That part drew 391 nJ of copy 0's 1,507 nJ in 66.0 us (5.9 mW), against 11.18 mW during the traffic. The partition's configuration also took copy 0, the quietest copy, 0.9% below copy 2.

The 110 mW of the project's own drop check was not a measurement. It was scaled from the top's power per cell with default activity and was 9.8 times the measured figure.

Fix
---

``signoff/tsp_quarter.toml`` first counted activity from 63,815 to 163,600 ns, the 400 events at 28 cycles each from the "tables loaded" line. The workload now prints ``FIGURE traffic_start_ns`` and ``FIGURE traffic_end_ns`` (63,815 and 163,607 ns), and both levels' ``[power]`` windows name those figures, so the window moves with the bench. The partition's figure stayed 11.277 mW. ``designs/tsp_quarter.json`` names ``dut.u_quarter2``, the busiest copy. The workload and the design are unchanged. ``ir-tsp`` loads each partition with ``QUARTER_POWER_MW`` = 11.3 mW, the 11.277 mW of ``build/power_q2_window`` rounded up, and writes the figure it used to ``build/tsp/ir/quarter_power.txt``. ``make targets`` now fails (``ir_partition_power``) when the partition's sign-off report gives more than that figure, or more than 2% less. Run on its own through ``scripts/targets.py``'s drop functions, the check failed on the old 110 mW against the 9.089 mW run and on 11.0 mW against the 11.277 mW run, and passed on 11.3 mW. A missing or unreadable figure fails ``ir_drop``.

Summed drop
-----------

The top's drop is solved by ``ir-tsp`` at the typical corner, with the SRAMs at 6 mW each and the top's cells at default activity. The summed drop adds the top's worst drop at a partition's pins to the partition's own drop from its sign-off report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (110 mW a partition)
     - After (11.3 mW a partition)
   * - Worst drop of the top, VDD
     - 27.27 mV (1.515%)
     - 8.13 mV (0.452%)
   * - Worst drop of the top, VSS
     - 27.27 mV (1.515%)
     - 7.95 mV (0.441%)
   * - Top's drop at the partition pins, VDD
     - 27.27 mV (1.515%), ``u_quarter0``
     - 4.78 mV (0.265%), ``u_quarter0``
   * - Top's drop at the partition pins, VSS
     - 27.27 mV (1.515%), ``u_quarter1``
     - 4.71 mV (0.261%), ``u_quarter0``
   * - Partition's own drop, VPWR
     - 0.017% (``build/power_quarter``)
     - 0.018%, 0.321 mV (``build/power_q2_window``)
   * - Partition's own drop, VGND
     - 0.012% (``build/power_quarter``)
     - 0.012%, 0.224 mV (``build/power_q2_window``)
   * - Summed drop, VDD
     - 1.532%
     - 0.283%
   * - Summed drop, VSS
     - 1.527%
     - 0.274%

The limit is under 3.0% for each rail.

Not checked
-----------

* ``make ir-quarter`` now runs the power check with the drop (``--only power,ir``), because a run of the drop alone gives no ``power_mw`` for the targets to compare.
* The workload's events are light three times in four. An event stream at the full stub rate every 28 cycles would draw more, and was not measured.
* ``ir-tsp`` loads each SRAM with 6 mW, while sign-off counts its Liberty power (4.3 to 6.2 mW) plus 6 mW. The top's cells there take default activity, not the workload's.
* Glitch power is left out, since the activity comes from a simulation without cell delays.
