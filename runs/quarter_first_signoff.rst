Partition: first route and sign-off
===================================

The partition was taken from placement to a routed database, GDS and views (``make flow-quarter views-quarter``), and the sign-off command was run on it without the function group, which needs the testbench (``signoff run signoff/tsp_quarter.toml --only logic,timing,layout,decks``). The netlist had 20,865 cells at ``PHI0_BINS`` = 16.

Result
------

Every check that ran passed except ``structure``. Setup slack at ``ss_100C_1v60`` was 0.494 ns, hold slack at ``ff_n40C_1v95`` 0.085 ns, and DRC, LVS, antennas, routing, IR drop and power passed. The lines of the report are in ``runs/excerpts/quarter_signoff_first.txt``::

    FAIL  structure    4 of 6 items passed, 16 s
            fail constant_output: 24 constant outputs not listed under [[allow]] what = "constant_output": cand_data[4], cfg_rdata[11], ...
            fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[11], ...
    PASS  slack        30 of 30 items passed, 73 s
    PASS  drc          3 of 3 items passed, 439 s
    PASS  lvs          9 of 9 items passed, 252 s

Cause and fix
-------------

The constant outputs and unread inputs are the bits of the shift-table word that hold no field (3, 7 and 11 to 31), and bit 4 of the candidate's column, which is always 0 at ``PHI0_BINS`` = 16. The interface defines these bits, so the ports keep them. Each is now listed under ``[[allow]]`` in ``signoff/tsp_quarter.toml`` with its reason.

The first timing run of the flow had failed sign-off's slew limit on 41 pins of the scan-enable buffer tree (up to 1.93 ns against 1.5 ns at the slow corner). The timer gives nets held by case analysis no slew, so repair did not see them. The flow now repeats the slew repair with the case analysis lifted after each timing repair, and the worst slew at the slow corner is 1.265 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - First timing run
     - After the fix
   * - Slew violations at ``ss_100C_1v60``
     - 41 (worst 1.93 ns)
     - 0 (worst 1.265 ns)
   * - Setup slack, ``func``, ``ss_100C_1v60`` (ns)
     - not recorded
     - 0.494
   * - Hold slack, ``func``, ``ff_n40C_1v95`` (ns)
     - not recorded
     - 0.085

Not checked in this run: the function group (testbench, gate-level simulation, coverage, mutants), the project group and the density rules of DRC.
