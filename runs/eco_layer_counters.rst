Release 1.1 ECO: layer counters
===============================

The ECO stage (``make eco-tsp``, ``flow/tsp_counters.mk``) starts from the final top-level database of release 1.0 and inserts the logic of ``eco/layer_counters/insert.sv``, synthesized alone at 5.0 ns, in front of the response registers' D pins. Every cell of release 1.0 is held in place. The figures below are from the last run in the working build at commit 0fbabbb, whose report lines are in ``runs/excerpts/eco_layer_counters.txt`` and whose layout is ``runs/eco_layer_counters.png``. No clean ``make signoff`` of release 1.1 was completed, and ``signoff run signoff/tsp_counters.toml`` was run only with ``--only frozen,placement,goals`` and with ``--only lock,design,bench,coverage,mutants``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added by the insertion (incl. repair buffers, taps, 12 leaf buffers and their repeaters)
     - 1,836 (16,979 um2)
   * - Cells added by the two repairs on routed wires
     - 224 (2,733 um2)
   * - Cells of release 1.0 moved, resized or removed
     - 0 (checked after each placement step by the stage itself)
   * - Nets of release 1.0 routed again because a pin changed
     - 90
   * - Nets with a shape on met5 or via4 changed
     - 0 of 376 (own comparison of the two DEFs)
   * - Longest clk chain
     - 447 flops (``make check-eco``)
   * - Setup and hold, func, ss_100C_1v60
     - +0.354 ns, +0.493 ns
   * - Hold, func, ff_n40C_1v95
     - +0.117 ns
   * - Slew limit 0.5 ns, ss_100C_1v60
     - 30 pins over, worst 1.99 ns (miss, listed in ``signoff/pending``)
   * - Incremental global route overflow by the response register
     - 152 gcell edges (the detailed router left 0 violations)
   * - Clock skew over 19,239 clk flops, the new ones included
     - 0.793 ns at ss_100C_1v60 against at most 0.8 (``make targets-eco``)
   * - Summed static drop
     - 0.290% VDD, 0.280% VSS

Function: ``signoff run signoff/tsp_counters.toml --only lock,design,bench,coverage,mutants`` passed the bench with all 11 runs, coverage and mutants (29 of 30 and 19 of 20 caught). The survivor in the new logic, an adder bit of layer 7's counter stuck at 0, is caught by the wrap-around bench (``make wrap-eco-sim``), which fails on saturating counters (``make wrap-eco-sim-bad``). The scan shift simulation of all 56 chains, the four-state reset check, the floorplan and scan check, flat timing and the targets passed on the ECO database, with the skew 7 ps inside its limit (``make scan-eco-sim xcheck-eco check-eco flat-timing-eco targets-eco``). The views' read-back with the LEF comparison and the routed equivalence were not completed.

What failed and decided the flow
--------------------------------

- A fence over the counters made the detailed placer move 252 locked cells of release 1.0 out of it. The fence is now dropped before legalizing.
- Splicing scan runs onto a flop's own output net lengthened ``u_input.slot[1]`` and cost 1.7 ns of setup. Each splice now has a buffer at both ends.
- Counters clocked from the existing leaves, 100 to 500 um away, slowed those leaves by up to 1.2 ns and broke hold. The counters now have their own leaf buffers, siblings of leaves in the same channel, with repeaters every 200 um.
- The router moved neighbouring wires on met5 (83 nets changed). The changed nets are now routed in a session of their own, in which every net with a met5 shape is special wiring and the router stays on met4 and below. No met5 shape changed after that.
- The slew misses that remain come from repair buffers of long new nets that are legalized away from the crowded column-gap mouth. They are open.
