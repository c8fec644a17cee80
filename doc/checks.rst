Project checks
==============

Beside the sign-off command, the project runs checks of its own: the equivalence of both routed netlists with the RTL, scan shift simulations through the partition's chains and through the top with its four partitions, a four-state simulation of the top after reset, flat timing across both levels, and the targets that sign-off does not judge across the levels. Each is a make target in ``scripts/checks.mk`` or ``scripts/targets.mk``, and ``make ci`` runs them after the flow. ``make signoff`` rebuilds both levels to GDS, runs the sign-off command whole on ``tsp_quarter`` and then on ``tsp``, and runs every one of these checks, failing at the end if any of them failed. Which tool runs each of them is listed in ``tools/README.rst``.

Continuous integration
----------------------

``make ci`` runs ``scripts/ci.sh``, which takes the steps below in order. It prints one line for each step with its time, keeps the step's output in ``build/ci/<step>.log``, and stops at the first step that fails, with the end of its log. The last line counts the steps, as in ``12 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Passes when
   * - ``tools``
     - ``make tools-present``
     - the four tools are installed
   * - ``quarter-function``, ``tsp-function``
     - ``signoff run signoff/<level>.toml --only lock,design,bench,coverage,mutants``
     - the run exits 0 with ``SIGNOFF PASS``, ``PARTIAL`` or ``OPEN``
   * - ``quarter-flow``
     - ``make flow-quarter views-quarter check-quarter``
     - the partition reaches GDS and views with no negative slack, no limit, overflow or router violation, and the floorplan and scan check passes
   * - ``quarter-early``
     - ``make early-quarter``
     - early sign-off of the placed partition passes
   * - ``tsp-synthesis``
     - ``make synth-top``
     - the top synthesizes with the partition as a block
   * - ``floorplan-tsp`` to ``gds-tsp``
     - ``make floorplan-tsp``, ``pdn-tsp``, ``place-tsp``, ``check-tsp``, ``early-tsp``, ``htree-tsp``, ``cts-tsp``, ``groute-tsp``, ``route-tsp``, ``eco-tsp``, ``final-tsp``, ``gds-tsp``
     - each stage passes: the global routes end clean, the router leaves no violation, and the routed top has no negative slack and no limit violation in either mode at either corner
   * - ``flat-timing``
     - ``make flat-timing``
     - flat timing passes (below)
   * - ``quarter-ir``
     - ``make ir-quarter``, sign-off's ``ir`` check alone on the routed partition
     - the partition's static drop is judged, for the targets
   * - ``targets``
     - ``make targets`` with the report of ``quarter-ir``
     - every target passes (below)
   * - ``quarter-equivalence``
     - ``make equiv-final-quarter``
     - the routed partition netlist is proved equal to the RTL
   * - ``tsp-equivalence``
     - ``make equiv-final-top``
     - the routed top netlist is proved equal to the RTL
   * - ``quarter-scan``, ``tsp-scan``
     - ``make scan-quarter-sim``, ``make scan-top-sim``
     - every chain of the routed partition, and every chain of the routed top with its four partitions, shifts its patterns
   * - ``reset-xcheck``
     - ``make xcheck``
     - no control output of the top is unknown after reset

The sign-off command reads ``signoff/pending`` itself and reports ``SIGNOFF OPEN`` when everything that failed is listed there. The project's own checks have the keys ``equiv_final_quarter``, ``equiv_final_top``, ``scan_shift_sim``, ``four_state_sim``, ``flat_timing`` and ``targets``. A failing check whose key is listed does not stop CI and is counted as skipped, and a passing check whose key is still listed is reported, because its row must then be removed.

Every step runs with 4 threads (``CI_THREADS``) and is stopped after 3600 s (``CI_STEP_TIMEOUT``), which counts as a failure. CI must stay well under 180 minutes and aims at 30. The time of a run from a fresh clone is given under Results.

The final stage of each level (``flow/final_checks.tcl``) stops on a macro that is not fixed, leaves the core or overlaps another, and, after the supplies are joined, on a supply pin that no net reaches. To see them fail, a copy of the routed top's database with ``u_quarter1`` moved onto ``u_quarter0`` stopped the final stage with ``1 macro faults, first u_quarter1 overlaps u_quarter0``, and a copy with the ``VPB`` pin of one port buffer cut failed the supply check with ``1 supply pins are not connected, first input75193/VPB`` (``build/checks/final_bad``). The supply check was run alone there, because the final stage joins every pin that its connection rules name before it checks.

The flow's own final targets (``final-quarter``, ``final-tsp``) also fail when a routed timing run warns that a constraint matches nothing (a port, pin or clock not found, or an exception whose list is empty). To see that fail, a copy of the partition's ``func`` constraints with ``set_false_path -from [get_pins nothing/X]`` added was timed on the routed partition (``build/checks/sdc_bad``), and its log gave ``pin 'nothing/X' not found`` and ``set_false_path does nothing``, which the check's pattern matched.

Equivalence of the routed partition
-----------------------------------

``make equiv-final-quarter`` proves ``build/quarter/final/tsp_quarter.v``, the last netlist of the partition's flow, equal to the RTL. That netlist holds the scan flops stitched into chains, the clock tree, the repair buffers and the fill, tap and diode cells. A reference of the RTL is written without ``scan_out``, which the RTL ties to 0, and the port is taken off a copy of the netlist, where it becomes a wire (``scripts/remove_ports.py``). The proof holds ``scan_en`` at 0, names ``clk`` as the only clock, and takes the synthesis stages as hints. The check passes only when the checker exits with 0. Any other exit, including 2 for no answer within its budget of 1800 s, fails. The job and its log are in ``build/checks/equiv_final_quarter/equiv``.

To see the check fail, give it a copy of the routed netlist in which one ``nand2_1`` became a ``nor2_1``, with a copy of the database beside it so that nothing is rebuilt::

    mkdir -p build/checks/equiv_bad
    cp build/quarter/final/tsp_quarter.odb build/checks/equiv_bad/
    sed '76004s/sky130_fd_sc_hd__nand2_1 /sky130_fd_sc_hd__nor2_1 /' \
        build/quarter/final/tsp_quarter.v > build/checks/equiv_bad/tsp_quarter.v
    make QUARTER_FINAL=build/checks/equiv_bad/tsp_quarter equiv-final-quarter

Line 76004 held the instance ``_26231_`` in the netlist that was checked. The run ended with exit 1 (not equivalent), named ``cand_data[0]`` as the first output that differs and the changed cell as the likely cause.

``make equiv-final-top`` proves ``build/tsp/final/tsp.v`` equal to the top's RTL in the same way. The four partitions and the eight SRAMs are compared at their pins, as cells of their timing views, so the top's RTL is read without the partition's modules. The top has two clocks, so the job turns the checker's control rule off and leaves glitches and clock-domain crossings to the sign-off command's crossings check. The last run was equivalent, with 12 boxes compared at their pins.

Scan shift simulation
---------------------

``make scan-quarter-sim`` simulates the routed partition netlist on the PDK's cell models, from unknown flops, in shift mode: ``scan_en`` is 1, ``rst_n`` is 1, the clock runs at 40 ns and every other input is 0. ``scripts/scan_shift.py`` reads the chain lengths from the report of the scan stitch (``build/quarter/place/chains.txt``) and writes a bench that shifts three patterns back to back into each chain: a random one as long as the longest chain, its complement, and a second random one. Every flop therefore holds both a 0 and a 1 of every bit. A chain passes when ``scan_out`` stays unknown for the first L - 1 shifts, where L is the chain's length in the report, and then gives every bit it was sent, exactly L shifts later. A chain that is broken, shorter or longer than the report fails, and so does the check when the simulation does not end cleanly with the bench's own summary. The bench and its log are in ``build/checks/scan_quarter``.

To see the check fail, cut the scan input of one flop in a copy of the netlist and give the copy to the target::

    mkdir -p build/checks/scan_cut
    sed '123282s/\.SCD([^)]*)/.SCD()/' build/quarter/final/tsp_quarter.v > build/checks/scan_cut/tsp_quarter.v
    make scan-quarter-sim SCAN_QUARTER_NETLIST=build/checks/scan_cut/tsp_quarter.v

Line 123282 held the scan input of ``g_layer[4].g_other.u_layer.array1_bits[66]`` on chain 0. Chain 0 then gave an unknown value on all of its 631 bits, the other nine chains passed, and the target failed. A chain report in which chain 3 is one flop longer than built (``SCAN_QUARTER_CHAINS``) also failed, because ``scan_out`` of that chain was known after 314 shifts and 290 of its 631 bits were wrong.

``make scan-top-sim`` runs the same script on the routed top with the routed partition netlist under ``--blocks``, the SRAM models of ``tb/macros``, and ``rst_n`` and ``reg_rst_n`` held at 1. Chains 0 to 39 pass through the partitions, so the partition's chain report is given four times, with offsets of 0, 10, 20 and 30, and chains 40 to 55 come from the top's report. Both clocks shift at 40 ns. The last run passed all 56 chains, from 89 to 427 flops.

Four-state reset check
----------------------

``make xcheck`` simulates the top's RTL with the SRAM models of ``tb/macros`` and the bench ``tests/cases/reset_xcheck_tb.sv``. Every register starts unknown, both clocks run (``reg_clk`` at an unrelated phase), and both resets are asserted for their minimum length of 150 ns and released. From the third edge of each clock after its reset asserts, when the reset has reached the output registers, the bench samples the outputs once a cycle:

.. list-table::
   :header-rows: 1

   * - Output
     - Must be
   * - ``trk_valid``
     - known, and 0 because no event is started
   * - ``trk_data``
     - known, and 0 while ``trk_valid`` is low
   * - ``reg_ack``, ``reg_error``
     - known, and ``reg_error`` 0 while ``reg_ack`` is low
   * - ``reg_rdata``
     - known, and 0 while ``reg_ack`` is low

After 300 idle ``clk`` cycles the bench reads ``ID``, writes 1s to ``STATUS`` and reads ``EVENTS``, and checks their data and that none ends with an error. The check passes when the simulation exits cleanly with the bench's ``reset xcheck: PASS`` line. The log is in ``build/checks/xcheck``. ``XCHECK_RTL_DIR`` takes the RTL from another folder.

To see the check fail, remove the reset of one output register in a copy of the RTL::

    mkdir -p build/checks/xcheck_bad/rtl
    cp rtl/*.sv build/checks/xcheck_bad/rtl/
    sed -i '/if (!rst_n) begin/,/end else begin/{/trk_valid <= 1.b0;/d}' build/checks/xcheck_bad/rtl/tsp_record.sv
    make xcheck XCHECK_RTL_DIR=build/checks/xcheck_bad/rtl

``trk_valid`` was then unknown from the first sample at 26.73 ns until the reset ended, 19 samples failed and the target failed.

Flat timing across the levels
-----------------------------

``make flat-timing`` times the top with its four partitions flat, on extracted parasitics, in each mode at ``ss_100C_1v60`` and ``ff_n40C_1v95``. Each run is a session of the layout tool with one corner loaded (``scripts/flat_timing.tcl``). It reads the top's final netlist and SPEF (``build/tsp/final/tsp.v``, ``tsp_<corner>.spef``), the partition's final netlist once, and the partition's SPEF under each of ``u_quarter0`` to ``u_quarter3``. It then reads the mode's top constraints with propagated clocks through the H-tree and the partitions' own trees. The SRAMs have typical views only, which are copied without their 0.04 ns pin limit, as the layout flow does, and derated by the constraints, so every figure that rests on them is an estimate. Run ``make final-quarter final-tsp`` first, because those runs write the SPEF files.

A run fails when an input is missing, when a timed driver lacks parasitics, when a report has a line that cannot be parsed, on negative setup or hold slack, on an unconstrained endpoint and on an unclocked register. An endpoint that no path reaches, behind inputs from which the constraints cut every path, is counted apart. In ``func`` those are the 56 scan inputs.

.. list-table:: Figures of each run (``build/checks/flat_timing/<mode>_<corner>.summary``)
   :header-rows: 1

   * - Figure
     - Definition
   * - ``clock_insertion``
     - latest late arrival of ``clk`` at any register clock pin, the SRAMs' included
   * - ``clock_skew``
     - spread of the late rising arrivals over every ``clk`` flop of both levels
   * - ``tap_spread_late``, ``tap_spread_early``
     - spread of the arrivals at the four partitions' ``clk`` pins
   * - ``ghost <from>-><to>``
     - bits, worst setup and worst hold slack of the ghost paths in one direction

``make flat-timing-quarter`` runs the same script on the partition alone and prints its figures beside those of the flow's routed timing. On the partition of the first sign-off both gave the same setup and hold slack in all four runs (for example +0.372 and +0.496 ns in ``func`` at ``ss_100C_1v60``).

To see a run fail, leave out the candidates' output delays::

    mkdir -p build/checks/flat_timing/bad
    sed '/cand_valid cand_data/d' constraints/tsp_quarter_func.sdc > build/checks/flat_timing/bad/tsp_quarter_func.sdc
    make flat-timing-quarter QUARTER_FUNC_SDC=build/checks/flat_timing/bad/tsp_quarter_func.sdc \
        FLAT_TIMING_DIR=build/checks/flat_timing/bad

Both ``func`` runs then failed with 17 unconstrained endpoints. With a partition SPEF from which one net was deleted (``FLAT_QUARTER_SPEF_PREFIX``), the run failed on a driver without parasitics. With the placed top's netlist and no top SPEF, every run failed. On the routed top, flat timing found a setup miss of 0.080 ns from the register port's held write data into quarter 2's shift table, which the top timed with the partition's view did not show (``runs/tsp_routing.rst``).

Targets across the levels
-------------------------

``make targets`` runs ``scripts/check_floorplan.tcl`` on the final DEF of both levels and then ``scripts/targets.py``, which reads the reports below and fails on any miss or on any report that it cannot read.

.. list-table::
   :header-rows: 1

   * - Target
     - Read from
     - Limit
   * - Hold buffer area, each level
     - ``final/layout.txt``
     - under 2% of the cell area
   * - Starting utilization of the partition, final figure reported
     - floorplan check, ``final/layout.txt``
     - 60%
   * - Partition width over height
     - ``build/quarter/views/tsp_quarter.lef``
     - 1.0 to 1.25
   * - Keep-out and chains at each level
     - floorplan check on the final DEF
     - no cell or supply wire inside, chains intact
   * - Gaps between neighbouring macros
     - COMPONENTS of the top's final DEF, Macros table of the floorplan document
     - partition channels at most 50 um, SRAMs at least 60 um apart, every gap as in the document
   * - Chain lengths, with the partition's chains four times
     - both ``chains.txt``
     - at most 450 flops
   * - Insertion delay, skew, tap spread and ghost hold in each flat run
     - flat timing summaries
     - 7.0 ns, 0.8 ns, 150 ps, six directions of 16 bits with no negative hold
   * - Static drop per rail, both levels added
     - ``build/tsp/ir`` at each partition, the partition's own sign-off report
     - under 3%

The partition's sign-off report counts only if it was made on the current final DEF of the partition. To see the targets fail, give the script a hold share of 2.08%, a skew of 0.900 ns, a flat run without one ghost direction, a VDD voltage of 1.744 V at ``u_quarter2`` and a top chain of 451 flops::

    make targets TARGETS_DIR=build/checks/targets_bad TOP_LAYOUT_REPORT=build/checks/targets_bad/layout.txt \
        FLAT_TIMING_DIR=build/checks/targets_bad/flat TOP_IR_DIR=build/checks/targets_bad/ir \
        TOP_CHAINS_REPORT=build/checks/targets_bad/chains_top.txt

Each of these targets then failed (``ir_drop_VDD`` at 3.125%), and a partition sign-off report made on the placed DEF was refused. On the routed top, the check of the macro gaps against the floorplan document failed until the document took the 2420 um die.

The floorplan check looks for cells and supply wires in the keep-out, not for signal wires. Those are kept out by the obstruction on li1 to met4 that the floorplan puts there, and the sign-off command's routing check traces every wire.

Results
-------

A run of ``make ci`` from a fresh clone of commit ``b608842``, with no ``build`` folder and an empty ``HOME``, took 27 minutes with 4 threads. All 26 steps passed. An earlier run at ``df60e38``, beside a whole sign-off run of the top, took 28 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - ``quarter-function``
     - 435
     - ``SIGNOFF PARTIAL``, lock, design, bench, coverage and mutants passed
   * - ``tsp-function``
     - 605
     - ``SIGNOFF PARTIAL``, lock, design, bench, coverage and mutants passed
   * - ``quarter-flow``
     - 77
     - routed, GDS and views, checks passed
   * - ``quarter-early``
     - 14
     - ``SIGNOFF PARTIAL``
   * - ``tsp-synthesis`` to ``check-tsp``
     - 38
     - passed
   * - ``early-tsp``
     - 38
     - ``SIGNOFF PARTIAL``
   * - ``htree-tsp`` to ``gds-tsp``
     - 162
     - routed and streamed, no negative slack, limit, overflow, router violation, misplaced macro or open supply pin
   * - ``flat-timing``
     - 22
     - four runs passed
   * - ``quarter-ir``
     - 214
     - ``SIGNOFF PARTIAL``, ir passed
   * - ``targets``
     - 20
     - 32 targets passed
   * - ``quarter-equivalence``, ``tsp-equivalence``
     - 14
     - equivalent
   * - ``quarter-scan``, ``tsp-scan``
     - 4
     - 10 and 56 chains passed
   * - ``reset-xcheck``
     - 0
     - passed

The two function runs take 17 of the 27 minutes, most of it in the mutants. The testbench now builds in about 100 s, where one coroutine of 624,000 lines had kept the C++ compiler busy for over two hours, so the sign-off command's patience no longer ran out on coverage.

Not checked yet
---------------

* The project's floorplan check does not trace signal wires through the keep-out. The obstruction on li1 to met4 keeps the router out, and the sign-off command's routing check traces every wire.
* The top's static drop is judged with 110 mW for each partition, an estimate scaled from the top's power per cell, because the partition's timing view carries no power. The partition's own sign-off run measured 9.1 mW with the bench's workload, so the figure errs on the high side.
