Project checks
==============

Beside the sign-off command, the project runs checks of its own: the equivalence of both routed netlists with the RTL, scan shift simulations through the partition's chains and through the top with its four partitions, a four-state simulation of the top after reset, flat timing across both levels, the targets that sign-off does not judge across the levels, the floorplan and scan checks, the read-back of the hand-off views and the proof of an equivalent mutant. Each is a make target in ``scripts/checks.mk``, ``scripts/targets.mk``, ``scripts/views.mk`` or ``scripts/mutants.mk``, and ``make ci`` runs them after the flow. ``make signoff`` rebuilds both levels to GDS with their views, runs the sign-off command whole on ``tsp_quarter`` and then on ``tsp``, and runs every one of these checks, failing at the end if any of them failed. It ends with both verdicts, one line for each check and its time, and keeps each level's sign-off output in ``build/signoff/<level>.log``. ``scripts/excerpts.sh`` then writes the excerpts of such a run into ``runs/excerpts``. Which tool runs each of them is listed in ``tools/README.rst``.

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
   * - ``tsp-function``
     - ``signoff run signoff/tsp.toml --only lock,design,bench,coverage,mutants``
     - the run exits 0 with ``SIGNOFF PASS``, ``PARTIAL`` or ``OPEN``
   * - ``quarter-flow``
     - ``make flow-quarter views-quarter check-quarter``
     - the partition reaches GDS and views with no negative slack, no limit, overflow or router violation, and the floorplan and scan check passes
   * - ``quarter-early``
     - ``make early-quarter``
     - early sign-off of the placed partition passes
   * - ``quarter-signoff``
     - ``signoff run signoff/tsp_quarter.toml`` into ``build/signoff/tsp_quarter``
     - the whole sign-off of the partition exits 0 with ``SIGNOFF PASS`` or ``OPEN``; the top's power check counts each partition with this run, and the targets take its drop
   * - ``tsp-synthesis``
     - ``make synth-top``
     - the top synthesizes with the partition as a block
   * - ``floorplan-tsp`` to ``gds-tsp``
     - ``make floorplan-tsp``, ``pdn-tsp``, ``place-tsp``, ``check-tsp``, ``early-tsp``, ``htree-tsp``, ``cts-tsp``, ``groute-tsp``, ``route-tsp``, ``eco-tsp`` (the top's own repair stage after routing), ``final-tsp``, ``gds-tsp``
     - each stage passes: the global routes end clean, the router leaves no violation, and the routed top has no negative slack and no limit violation in either mode at either corner
   * - ``layout-digest``
     - ``make layout-digest layout-digest-bad``
     - the partition's DEF and GDS equal release 1.0's, and the comparison fails on a moved cell (section Checks of release 1.2)
   * - ``budgets-sdc``
     - ``signoff run signoff/tsp_quarter_budgets.toml --only sdc``
     - the run exits 0 with ``SIGNOFF PASS`` or ``PARTIAL``
   * - ``flat-timing``
     - ``make flat-timing``
     - flat timing passes (below), with every partition port group within release 1.2's budgets
   * - ``quarter-port-slack``
     - ``make flat-timing-quarter``
     - the partition's four runs pass against release 1.2's budgets
   * - ``tsp-power``
     - ``signoff run signoff/tsp.toml --only power``
     - the run exits 0 with ``SIGNOFF PASS`` or ``PARTIAL``, and counts each partition with the run of ``quarter-signoff``
   * - ``targets``
     - ``make targets`` with the reports of ``quarter-signoff`` and ``tsp-power``
     - every target passes (below), the block's power at most 178.4 mW included
   * - ``targets-power-bad``
     - ``make targets-power-bad``
     - the power target fails on release 1.1's figure (section Power target)
   * - ``quarter-equivalence``
     - ``make equiv-final-quarter``
     - the routed partition netlist is proved equal to the RTL
   * - ``tsp-equivalence``
     - ``make equiv-final-top``
     - the routed top netlist is proved equal to the RTL
   * - ``mutant-proof``
     - ``make miter-mutant-decode-step``
     - the ``decode_step`` mutant is proved equivalent (section Equivalent mutants)
   * - ``views``
     - ``make views-tsp views-check views-check-bad pins-check``
     - the hand-off views are built, every read-back passes, every read-back fails on its bad input (section Hand-off views), and the abstract keeps release 1.0's outline and pins
   * - ``pins-check-bad``
     - ``make pins-check-bad``
     - the footprint check fails on the built abstract with one pin moved and with one pin renamed (section Footprint and pins)
   * - ``quarter-scan``, ``tsp-scan``
     - ``make scan-quarter-sim``, ``make scan-top-sim``
     - every chain of the routed partition, and every chain of the routed top with its four partitions, shifts its patterns
   * - ``reset-xcheck``
     - ``make xcheck``
     - no control output of the top is unknown after reset
   * - ``wrap``
     - ``make wrap-sim wrap-sim-bad wrap-sim-survivor``
     - the layer counters wrap, and the wrap bench fails on counters that saturate and on the draw's survivor (section Layer counter wrap-around)
   * - ``gating``
     - ``make gating-sim gating-sim-bad``
     - the clock-gating bench passes on the RTL and fails on its two faulty copies (section Clock gating)
   * - ``shift-write``
     - ``make shift-write-sim shift-write-sim-bad``
     - every record under a ``SHIFT`` write swept across an event is that of the old or of the new value, and the bench fails on confirmation registers that load in every cycle (section SHIFT writes during an event)

The sign-off command reads ``signoff/pending`` itself and reports ``SIGNOFF OPEN`` when everything that failed is listed there. The project's own checks have the keys ``equiv_final_quarter``, ``equiv_final_top``, ``scan_shift_sim``, ``four_state_sim``, ``flat_timing`` and ``targets``. A failing check whose key is listed does not stop CI and is counted as skipped, and a passing check whose key is still listed is reported, because its row must then be removed.

Every step runs with 8 threads (``CI_THREADS``, 4 up to release 1.2) and is stopped after 3600 s (``CI_STEP_TIMEOUT``), which counts as a failure. CI must stay well under 180 minutes and aims at 30. The time of a run from a fresh clone is given under Results.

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

Each run also writes the worst setup and hold path of every class of path into ``<mode>_<corner>.classes``, with the paths in full in ``<mode>_<corner>.class_paths.rpt``. The classes are the ghost paths, the vote broadcast, the configuration bus, the candidates, the road-map and hit-buffer reads, the SRAM writes, both directions of the register port's crossing, the stub inputs, the track outputs, the register port's own ports, the resets, the readout and the partitions' insides, and in ``shift`` the scan inputs and outputs and ``scan_en`` (class ``scan_enable``, from release 2.2). A class that no path reaches fails the run, because its pattern is then wrong. With the register port's input delays deleted from the constraints, ``func_ss_100C_1v60`` failed with ``no path in class register_port_inputs``. ``runs/margins.rst`` gives the classes of the signed-off layouts.

The ``func`` runs also measure what the top gives each copy's port groups, in ``func_<corner>.port_figures``, with the worst path behind each figure in ``func_<corner>.port_paths.rpt``. The port budget check of section Port budgets judges them. With ``FLAT_TRACE`` set to pairs of a pin and an endpoint, each run also reports those paths in full in ``<mode>_<corner>.trace.rpt``, for tracing a change between two layouts with ``scripts/path_diff.py``.

``make flat-timing-quarter`` runs the same script on the partition alone and prints its figures beside those of the flow's routed timing. Its ``func`` runs read the budget file ``BUDGET_SDC``, release 1.2's by default, and write the partition's worst setup and hold slack on each port group to ``func_<corner>.port_slack``. With release 1.0's constraints it gave the flow's own setup and hold slack in all four runs (for example +0.372 and +0.496 ns in ``func`` at ``ss_100C_1v60`` on the partition of the first sign-off). From release 2.2 the flow times release 1.2's budgets too.

To see a run fail, leave out the candidates' output delays::

    mkdir -p build/checks/flat_timing/bad
    sed '/cand_valid cand_data/d' constraints/tsp_quarter_budgets.sdc > build/checks/flat_timing/bad/tsp_quarter_budgets.sdc
    make flat-timing-quarter BUDGET_SDC=build/checks/flat_timing/bad/tsp_quarter_budgets.sdc \
        FLAT_TIMING_DIR=build/checks/flat_timing/bad

Both ``func`` runs then found 17 unconstrained endpoints and failed with ``no path in class candidates`` (run again on release 1.2's budgets, as above, on the working build of release 1.2). With a partition SPEF from which one net was deleted (``FLAT_QUARTER_SPEF_PREFIX``), the run failed on a driver without parasitics. With the placed top's netlist and no top SPEF, every run failed. On the routed top, flat timing found a setup miss of 0.080 ns from the register port's held write data into quarter 2's shift table, which the top timed with the partition's view did not show (``runs/tsp_routing.rst``).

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

Hand-off views
--------------

``make views-tsp`` writes what the chip takes from the routed top into ``build/tsp/views``, beside a ``README.txt`` that lists the files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``tsp.gds``
     - layout, with the SRAMs' and the partitions' layouts merged in
     - copy of the flow's GDS
   * - ``tsp.lef``
     - abstract, with the keep-out left open
     - ``flow/tsp_abstract.tcl``
   * - ``tsp_<corner>.lib``
     - timing model at ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, each in a session with only that corner loaded
     - ``flow/tsp_timing_model.tcl``
   * - ``tsp_<corner>.spef``
     - top parasitics, extracted in the same session as the model
     - ``flow/tsp_timing_model.tcl``
   * - ``tsp.v``, ``tsp_quarter.v``
     - final netlists of the top, with ``u_quarter0`` to ``u_quarter3`` as instances of ``tsp_quarter``, and of the partition
     - copies of the flow's netlists
   * - ``tsp_quarter_<corner>.spef``
     - partition parasitics
     - ``flow/tsp_views_spef.tcl``
   * - ``tsp_func.sdc``, ``tsp_shift.sdc``
     - constraints of each mode, as plain commands
     - ``flow/tsp_views_sdc.tcl``

The netlist is not flattened. To time the top with its partitions, you link ``tsp.v`` with ``tsp_quarter.v`` and the SRAMs' views, read ``tsp_<corner>.spef``, and read ``tsp_quarter_<corner>.spef`` with ``-path`` once for each partition instance.

The abstract is first written with every layer in use closed over the die. The script then finds the keep-out among the floorplan's obstructions and cuts it out of the obstructions on li1 to met4, the layers that the floorplan keeps free there, and on the wells, because no cell is placed there. Each of these obstructions becomes four rectangles around the hole. ``flow/abstract_met5.py`` then replaces the met5 obstruction, which the tool writes over the whole die, by the block's own met5 shapes from the GDS, merged and cut into rectangles (756 in the signed-off layout). The chip can then see the met5 tracks that the block leaves free and reach the keep-out over them.

The project's constraints take their port budgets from the mean clock arrival through the sign-off command's SDC procedures, which the chip team does not have. ``flow/tsp_views_sdc.tcl`` therefore reads each mode's constraints on the final database with the three corners loaded as scenes, each on its own SPEF, so that the procedures pick the register nearest the mean arrival at all three corners at once. The timer then writes the constraints back as plain commands, with that register's clock pin as ``-reference_pin`` of every port delay. The library name that the writer puts into ``set_driving_cell`` is dropped, because it names the first corner's library, which a session at another corner does not hold. The rule fails when the written file holds anything but plain SDC (``scripts/views_check.py sdc-plain``): a command outside a fixed list of SDC commands, a Tcl variable, a bracketed command other than an object query, a ``source``, a path under ``/opt`` or a name of those procedures.

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` reads each view back as the chip team would, with KLayout's Python module and the layout tool's timer, and fails if any part fails. Its logs and tables are in ``build/checks/views``, and its targets are defined in ``scripts/views.mk``.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Fails when
   * - LEF against GDS
     - ``views_check.py lef-gds``
     - the GDS boundary (235/4) differs from the LEF size, a GDS shape lies outside it, the GDS pin shapes (datatype 16) of a metal layer differ from the LEF's pin rectangles, a GDS label lies on no LEF shape of its pin, a LEF pin has no label, or a signal pin does not reach the edge
   * - Keep-out
     - ``views_check.py lef-gds``
     - a LEF obstruction or pin on li1 to met4 overlaps the keep-out, the GDS holds a shape from the wells to via4 there, apart from the routing blockage markers on datatype 10, or no met5 wire of the minimum width (1.6 um, with 1.6 um spacing to the LEF's met5 shapes) can run from a die edge to a place over the keep-out
   * - Cover
     - ``views_check.py lef-gds``
     - a GDS shape of nwell, pwell or li1 to met5 lies outside the LEF's obstructions and pins on its layer
   * - Plain constraints
     - ``views_check.py sdc-plain``
     - as in the rule above
   * - Constraints in the timer
     - ``views_check.tcl``, step ``sdc``, each mode at each corner
     - the timer gives any warning or error while it reads the netlists, both levels' SPEF and the constraints, or the run does not reach its end. Only the warnings listed in ``tools/timer_warnings.txt`` are let through, each with its reason: fill and tap cells linked as empty boxes, the partition's 24 constant outputs without arcs, and one top net that drives several partition inputs, whose parts the SPEF gives once for each input.
   * - Model against the routed top
     - ``views_check.tcl``, steps ``design`` and ``model``, then ``views_check.py compare``
     - a port's slack differs by more than the tolerance below, a port has a path on one side only, or a group has no path at all

The check takes the keep-out from the LEF size by the floorplan's rule, a 200 um square centred at 60% of the width and 40% of the height (``doc/floorplan.rst``, Keep-out and die size). For the current die that is x 1352 to 1552 um and y 868 to 1068 um.

For the model, the routed top (``tsp.v`` with its SPEF, the partition's timing views and the SRAMs' views) and a netlist that holds only the model are timed with the same probe constraints: both clocks propagated at a period of 100 ns, zero input and output delays, no input slew, and the constraints' output load of 0.020 pF. Derates and uncertainty are left out on both sides, as in the constraints that the model is written from. For every stub input and track output on ``clk`` and every register-port pin on ``reg_clk``, the check takes the worst setup and hold slack and subtracts the design's from the model's.

The model may show at most 10 ps more slack than the routed top and at most 20 ps less. An optimistic model would hide a miss at the chip, and 10 ps is a tenth of the top's smallest hold slack (0.107 ns in shift mode at ``ff_n40C_1v95``). A pessimistic model only costs the chip some margin. In the layout tool's timer the models were at most 7.3 ps pessimistic. A first version of the check ran in OpenSTA (``sta``), where the ``stub_valid`` hold arcs at ``ss_100C_1v60`` came out up to 32.6 ps pessimistic, because each ``stub_valid`` bit feeds 33 registers with different clock arrivals and that timer merged them differently. The check now uses the layout tool's timer, as the project's other timing runs do.

Results of the read-back
~~~~~~~~~~~~~~~~~~~~~~~~

``make views-tsp``, ``make views-check`` and ``make views-check-bad`` run in ``make signoff``, and their results on the signed-off layouts are those of ``runs/signoff_clean.rst``. The figures below are from a run with 4 threads on the same layouts (the flow of commit ``c43219c``, whose layouts the clean run rebuilt identically), in which every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF against GDS
     - 2420 x 2420 um on both sides. 529 pins agree, with 197 merged pin shapes on met2, 330 on met3 and 192 on met5, and 721 GDS labels on their pins.
   * - Keep-out
     - no LEF shape on li1 to met4 over it and no GDS shape from the wells to via4 in it. The LEF is open there on nwell, pwell and li1 to met4. Three free met5 ways reach it from a die edge, the first from the east edge between y 863.68 and 879.88 um (centre lines).
   * - Plain constraints
     - 1596 plain commands in each mode, with two reference pins, ``u_readout.queue[205]$_DFFE_PP_/CLK`` for ``clk`` and ``u_reg_reset_sync.capture[0]$_DFF_PN0_/CLK`` for ``reg_clk``
   * - Constraints in the timer
     - no warning beyond the listed ones in the six runs (11 listed warnings each)
   * - Model against the routed top
     - 330 ports on ``clk`` and 80 on ``reg_clk``, every one with a setup and a hold path on both sides

.. list-table:: Model slack minus routed slack, most pessimistic and most optimistic port (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` setup
     - ``clk`` hold
     - ``reg_clk`` setup
     - ``reg_clk`` hold
   * - ``ss_100C_1v60``
     - -1.6, +0.3
     - -7.3, +0.1
     - -3.5, +0.7
     - -3.1, +0.0
   * - ``tt_025C_1v80``
     - -5.4, +0.1
     - -3.8, +0.1
     - -1.3, +0.3
     - -2.0, +0.0
   * - ``ff_n40C_1v95``
     - -1.3, +0.1
     - -2.2, +0.1
     - -1.5, +0.1
     - -1.0, +0.1

To see each check fail, run ``make views-check-bad``. It writes bad inputs from the good views into ``build/checks/views/bad``, runs the check on each, and passes only when every check fails with the message given below. It took under a minute.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Change
     - Failure seen
   * - ``pin_moved.lef``
     - ``trk_valid`` moved 2 um along the east edge
     - ``met3: LEF and GDS pin shapes differ by 2 pieces``, and the label of ``trk_valid`` on no LEF shape of its pin
   * - ``keepout_closed.lef``
     - one met3 obstruction over the keep-out
     - ``1 LEF shapes on li1 to met4 overlap the keep-out``
   * - ``met5_closed.lef``
     - one met5 obstruction over the whole die, as the tool writes the abstract
     - ``met5: no free way for a met5 wire from a die edge to the keep-out``
   * - ``met1_open.lef``
     - the met1 obstructions taken out
     - ``met1: GDS shapes (68/20) lie outside the LEF's obstructions and pins``
   * - ``procedures.sdc``
     - the ``source`` of the procedures and a call of ``at_mean_arrival`` put back
     - ``names the sign-off command's SDC procedures or a machine path``
   * - ``missing_port.sdc``
     - one input delay on a port ``stub_missing``
     - ``[WARNING STA-0366] port 'stub_missing' not found``
   * - ``library.sdc``
     - the slow library named in ``set_driving_cell`` again, read at ``ff_n40C_1v95``
     - ``[ERROR STA-0115] set_driving_cell: no library is named sky130_fd_sc_hd__ss_100C_1v60``
   * - ``scaled_arc.lib``
     - every table of ``trk_valid`` in the ``ss_100C_1v60`` model scaled by 1.05
     - ``trk_valid`` hold +349.4 ps off the routed top

A bad case that fails for another reason counts as a miss of the target. In a first run, a wrong output folder stopped the timer before it read ``missing_port.sdc``, and the log check failed because the run did not reach its end, which the target reported as a failure for another reason.

Not checked in the hand-off views:

* The model is compared only at the stub inputs, the track outputs and the register port, at zero input slew and at the constraints' output load. Its arcs at the scan ports, the resets and other slews and loads are not compared.
* The free met5 ways to the keep-out are found from the LEF alone. No chip-level router has routed over them.
* The LEF's antenna figures are not checked.
* The abstract's pins are compared with the GDS, which is streamed from the same DEF, not with the routed database.

Footprint and pins
------------------

Release 2.0 lays the top out anew in release 1.0's footprint, so the chip keeps release 1.0's outline and pins. ``make pins-check`` compares the abstract that ``make views-tsp`` writes (``build/tsp/views/tsp.lef``) with ``tests/cases/tsp_pins_1_0.txt``. ``scripts/pins_check.py --write`` wrote that table from release 1.0's ``tsp.lef``, taken from the clean run of ``820951b``, whose top DEF and GDS had release 1.0's digests, and its header names the command, the run and the file's checksum. The check compares the macro name, size, origin, ``FOREIGN`` and class, and for every pin its direction, use and each port's layers and rectangles, exactly. Ports are compared as sorted sets, so the order of the pins and ports in the file does not matter. Antenna figures and obstructions are read but not compared, because a new layout changes them. The check fails on a missing or unreadable file, a pin that is missing, extra, moved or changed, a different outline and any line that it cannot parse.

``make pins-check-bad`` writes two copies of the built abstract into ``build/checks/views/pins_bad``, one with the first rectangle of ``trk_valid`` moved north by one manufacturing grid step (0.005 um, read from the technology LEF) and one with ``trk_valid`` renamed, and passes only when the check fails on each and names the pin. On release 1.0's abstract the check passed with 529 pins and the outline 2420 x 2420 um, and both copies failed::

    pins check: FAIL pin trk_valid changed, table has: rect trk_valid 1 met3 2419.2 1237.79 2420 1238.09
    pins check: FAIL pin trk_valid changed, .../moved.lef has: rect trk_valid 1 met3 2419.2 1237.795 2420 1238.095
    pins check: FAIL pin trk_valid is missing from .../renamed.lef
    pins check: FAIL pin trk_valid_renamed in .../renamed.lef is not in the table

Spare islands and free tracks
-----------------------------

From release 2.1 the top's base holds spare islands and keeps tracks free for later wires (``doc/floorplan.rst``, Spare cells). These checks judge them on the routed top, and ``make signoff`` and CI run them.

``make spares-map`` writes ``build/checks/spares/spare_map.txt`` from the final database (``scripts/spare_map.tcl``): the keep-out, the macros, the count of the top's cells, and for every cell named ``spare_<island>_...`` its type, island, centre, placement status, whether it is kept from repair, whether every input is tied, whether every output is open, and for flops whether the clock and scan enable reach ``clk`` and ``scan_en`` and whether it is on a chain. ``make spares-check`` compares the map with ``flow/spare_plan.txt`` (``scripts/spare_check.py``). It fails when an island's count of any type, its tie cell included, differs from the plan, when a spare stands more than 40 um from its island's place or over the keep-out or a macro, when it is not fixed, when a gate is not kept, has an input that is not tied or drives a load, when a flop is not clocked from ``clk``, enabled from ``scan_en`` or on a chain, when the top has more than 70 spare flops or spares outside 1.5% to 2.5% of its cells, when the response islands hold fewer than 10 flops or 10 strong buffers, or when a channel island holds fewer than 4 strong buffers. An unreadable plan or map stops it with exit 2.

``make spares-check-bad`` runs the tie step over a copy of the final database without sparing the islands (``tests/cases/spares_tie_step.tcl``), maps the copy and passes only when the check fails on a missing inverter or buffer. On release 2.1's working build the step removed every spare buffer, inverter and tie cell and the check failed with 678 differences from the plan.

``make tracks-check`` counts the free tracks on the path from channels A and B through the column gap to ``u_config``'s response register on the final database (``scripts/free_tracks.tcl``). A track of met2, met3 or met4 that runs in a window's wire direction is free when no wire, via, special wire, cell pin or obstruction on its layer comes nearer its centre line than half the wire width plus the spacing that the shape's width asks, over the whole window. The windows are the two channel mouths (met3), the channels along their length (met3), and the gap between each channel and the response register in pieces of at most 50 um (met2 and met4). The figure is the smallest window, and the check fails under 16 or when the register, a track grid or the database cannot be found. ``make tracks-check-bad`` blocks met2 and met4 across the gap below the response register in a copy and passes only when the check fails there. On release 2.0's layout the narrowest window held 2 tracks, at the east end of channel A.

Equivalent mutants
------------------

The sign-off command's ``mutants`` check replaces a mutant that its own proof shows to change no output, but on the whole top that proof can end undecided, and the mutant then stays a survivor. Such a mutant is proved on the module that holds it, against the unchanged RTL. ``scripts/mutate_rtl.py`` writes the mutated copy under ``build/mutants``, changing exactly one place on the named line, so no mutated RTL is kept in the repository.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``rtl/tsp_config.sv``, the line that assigns ``decode_step``, with ``step == 2'd0`` inverted (survivor 100 of the top's draw)
     - The read selects are loaded in steps 1 to 3 of an access instead of step 0. The response is taken in step 3 from the selects loaded by step 2, and the address and write bit that they decode are held from the start of the access, so the response is the same.

``make equiv-mutant-decode-step`` synthesizes the mutated ``tsp_config``, proves that netlist equal to the mutated RTL, and then proves it equal to the unchanged RTL, after three cycles of ``rst_n`` low, with every output compared in every cycle. The first proof passed. The second ended with no answer (exit 2) when its search had used 549 s of the 600 s budget (``build/mutants/decode_step/equiv``), and two earlier runs of the same proof, with 600 s and 900 s, ended the same way. The read-select registers of the two designs differ in step 1 of every access, and the checker found no relation between them. That target therefore fails, and the open tools stand in for this step: ``make miter-mutant-decode-step`` joins both RTL versions in a miter that compares every output in every cycle, from a start of zeros, with every input free, both resets included. ABC then proves the miter's output low by signal correspondence and induction. It passed with ``Networks are equivalent`` (``build/mutants/decode_step/miter/prove.log``).

From release 2.0 ``tsp_config`` holds clock gates. The miter reads them as a latch and an AND (``tests/cases/clock_gate_latch_model.v``), turns every flip-flop and latch into logic at a global step, so that the clock and the gated clocks are free signals, and holds ``scan_en`` at 0. With ``scan_en`` left free the miter found a difference in frame 15, because shift mode opens the access gate in every cycle and the write bit then changes during an access. That is a scan-mode difference only. With ``scan_en`` at 0 it passed in 62 s. The mutant is survivor 103 of release 2.0's draw.

To see the miter fail, invert ``state == BUSY`` on the same line instead. The selects are then loaded while the port is idle and hold the previous access's source::

    make miter-mutant-decode-step DECODE_STEP_OLD="state == BUSY" DECODE_STEP_NEW="state != BUSY" \
        DECODE_STEP_DIR=build/mutants/decode_step_bad

ABC found a difference in frame 8 (``Networks are not equivalent``), and the target failed. With the same two variables, ``make equiv-mutant-decode-step`` also ended with exit 1 (not equivalent) after 12 s and named ``decode_step`` as the likely cause, so that setup can fail as well.

The survivors in the sums behind the ``more`` bit, survivor 23 of the partition's draw and survivor 3 of the top's, are caught by the last phases of the bench's ``review`` test (``signoff run ... --only bench,coverage,mutants`` into ``build/mut_quarter`` and ``build/mut_top``, where the bench's runs took 19.0 s and 19.7 s together). Each phase puts six kept roads into one quarter, split in every possible way between the two halves of every node of the sum over the columns and of the sum over the Pt bins.

Four survivors of the partition's draw change the partition's ``cand_valid`` but not the top's ports, because ``tsp_merge`` captures candidates only in the five cycles from +11 to +15 of an event after the first one, and the top's bench may not look inside ``dut``. They are caught by a second bench of ``tsp_quarter`` alone, ``tb/quarter_tb.sv``, which ``signoff/tsp_quarter.toml`` lists as ``[[extra_bench]]``.

The bench drives the ports as the top does. ``vote_start`` comes every 28 cycles, each layer votes only in the slots of its parity, invalid votes carry stale fields, and the ghost inputs change at +7, when a neighbor's ghost output register would. The shift table of every quarter is written and read back between events, with some shifts outside -2 to +2. Each run applies 16 resets, the first at power-up and the others at random points of the traffic. From the votes that it drove, the bench computes every event's kept roads as the interface document gives them (section "Track finding") and expects the first five in the order of ``(b, c)`` at +10 to +14, one a cycle, with the layer mask and ``more``. It compares ``cand_valid`` and ``cand_data`` with that in every cycle, so a candidate outside those cycles, a sixth candidate, a candidate before the first event after a reset has closed, or a nonzero ``cand_data`` while ``cand_valid`` is low fails the run. ``cfg_rdata`` is also checked in every cycle. Note that the ghost inputs are random edge columns rather than a neighbor's own confirmed roads, and that the shift table is never written while an event is in progress.

The runs for quarters 0 and 1 passed with no mutant on, in 0.11 to 0.19 s each (``build/qbench/mutants/bench1``), and ``signoff run signoff/tsp_quarter.toml --only bench,mutants`` into ``build/qbench`` caught all four survivors, so the draw came to 30 of 30 and 20 of 20. At a release only the design's own bench counts, and it catches 29 of 30 and 17 of 20. The ``bench`` check of that configuration runs the top's bench alone, so the partition's bench was run there only as the baseline of the mutants check.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Extra candidates
     - Verdict in ``build/qbench``
   * - 7
     - ``rtl/tsp_quarter.sv`` line 86, ``step[3]`` stuck at 1 in ``step != '0``
     - the step counter runs on, so the kept roads are loaded and sent again 9 and 18 cycles later
     - caught by ``quarter_tb``, run ``seed=1,quarter=0``
   * - 91
     - ``rtl/tsp_quarter.sv`` line 80, ``step`` reset to 2
     - the roads left in the arrays are sent in the first cycles after a reset
     - caught by ``quarter_tb``, run ``seed=1,quarter=0``
   * - 102, 104
     - ``emit`` stuck at 1 (``rtl/quarter_priority.sv`` line 186, ``rtl/tsp_quarter.sv`` line 92)
     - kept roads after the fifth, and any left from the previous event, are sent too
     - caught by ``quarter_tb``, run ``seed=1,quarter=0``

To see the bench fail, each of the four changes was also made by hand in a copy of the RTL under ``build/qbench_bad``, and both runs failed on every copy. With ``step`` reset to 2, the run with seed 1 for quarter 0 printed this line first and ended with ``BENCH FAIL``::

    BENCH FAIL: cycle 662 (5898.4 ns): candidate 0fb44 before the first event after reset 3 was closed

Layer counter wrap-around
-------------------------

A count of 2^32 stubs is out of reach of any bench run, so ``make wrap-sim`` runs a bench of its own, ``tests/cases/layer_counters_wrap_tb.sv``, on the RTL files of ``design.json``. It starts the counters near chosen values by a force on ``u_config.layer_stubs``, sends stubs, and reads every ``LAYER_STUBS`` register through the register port, in two rounds: layers 2 and 5 wrap to 0, layers 0 and 7 carry into bits 31 and 16, and the other layers must keep their values. The second round starts from the complements, with layer 7 at 0xFFFF0000. The target passes only when the bench prints ``BENCH PASS`` and no ``BENCH FAIL``. The bench and its log are in ``build/checks/wrap``.

``make wrap-sim-bad`` copies ``rtl/`` to ``build/checks/wrap_saturating`` and makes the counters saturate in the copy, finding the counter statement by its text. The target fails when that statement is not on exactly one line of ``rtl/``, or when the bench on the copy does not end in ``BENCH FAIL``::

    [8763.7 ns] FAIL round 0 end: LAYER_STUBS 2 reads ffffffff, expected 00000002
    [9813.7 ns] FAIL round 0 end: LAYER_STUBS 5 reads ffffffff, expected 00000002

The sign-off draw of release 2.0's RTL leaves one survivor in the counters, bit 27 of layer 7's count held at 0 at the adder's input, which the design's bench, with a few hundred stubs a layer, cannot reach. ``make wrap-sim-survivor`` makes that change in a copy under ``build/checks/wrap_survivor`` and passes only when the wrap bench fails on it::

    [13363.7 ns] FAIL round 1 start: LAYER_STUBS 7 reads f7ff0000, expected ffff0000
    [16613.7 ns] FAIL round 1 end: LAYER_STUBS 7 reads f7ff0002, expected ffff0002

The wrap bench is not an ``[[extra_bench]]`` of the sign-off configuration, because its force reaches inside the design, which the sign-off command's benches must not do, and the forced names do not exist in the netlists that the command also runs its benches on.

Clock gating
------------

``tests/cases/clock_gating_tb.sv`` was written from the specification's section Clock gating (release 2.0). It drives the top with 146 events, light and heavy, 474 register accesses and a reset in the middle of an event, and checks in every cycle through references into the design:

1. No SRAM port is without a clock edge in a cycle while the chip select that it last latched is low (finding P1).
2. Each of the 41 gates opens in exactly the cycles that the specification's table gives for its group, and in no other.
3. Road-map port 0 gets no clock during traffic while no register access is made.
4. The record headers count up by one, and the window table and road maps read back what was written.

It prints ``BENCH PASS`` only when every check passed and each saw enough, for example every port stopped and restarted and every group both clocked and idle. ``make gating-sim`` runs it, four-state, on ``rtl/`` in under 2 s. ``make gating-sim-bad`` runs it on two copies under ``build/gating``: one whose SRAM ports are not clocked in the cycle after an access, where check 1 must fail, and one whose stub-word queue gate is always open, where check 2 must fail. Both failed::

    BENCH FAIL check 1 failed 216982 times; check 2 failed 10602 times; check 4 failed 9389 times;
    BENCH FAIL stub-word queue not both clocked and idle; check 2 failed 24592 times;

The bench reads the SRAM models' latched chip selects, so check 1 rests on ``tb/macros``. It is not an ``[[extra_bench]]``, because it reaches inside the design.

SHIFT writes during an event
----------------------------

``tests/cases/shift_write_tb.sv`` was written from the interface document's rule for a ``SHIFT`` write while an event uses the table (section Accesses that meet the pipeline). It drives only the top's pins and takes the two legal records of each case from the reference model (``tb/tsp_model.sv``), computed once with the old and once with the new table. The road maps give every layer offset 0 in Pt bin 6 for module 6, bend 8, and each case places a run of roads across one quarter boundary (q0/q1, q1/q2 or q2/q3): two roads, with the lower quarter's entry changed between 0,0,0 and -2,-2,-2, or three roads, with the upper quarter's entry changed between 0,0,0 and +2,+2,+2, each in both directions, 12 cases in all. For each case the bench samples the write's ``reg_req`` in every cycle from -8 to +12 after slot 27 of the event, starting each point from a reset of the ``clk`` domain, and requires every record to equal the old or the new one word for word, the two to differ, and both to occur in the sweep. It prints one line per case and ends with ``BENCH PASS`` or ``BENCH FAIL``.

``make shift-write-sim`` runs it, four-state, on ``rtl/`` in about 2 s: in every case the records are the new value's up to +1 and the old value's from +2. ``make shift-write-sim-bad`` runs it on a copy whose confirmation registers load in every cycle (``if (capture)`` in ``quarter_triplet.sv`` made ``if (1'b1)``, the behaviour of release 2.1), and it failed at +2 in all 12 cases::

    BENCH FAIL first mismatch: case 1 (q0/q1 two roads, 0x806 from 0x000 to 0x666), sweep point +2: got tracks at none, word +19 4004010000000000; legal tracks at 15, word 4004810000000000 (old value), or at 16, word 4004810000000000 (new value)

The bench runs zero-delay RTL with one phase of ``reg_clk`` against ``clk``, one entry at a time in one Pt bin, and writes that meet events 1 and 4 after a reset. It does not check the records of the empty events between them.

Power target
------------

``scripts/power_target.py`` reads the top's sign-off report and fails when ``power_mw`` is above 178.4 mW, release 2.0's target of 15% below release 1.1's 209.895 mW, when the power check did not pass, when the report holds no figure, or when the power check's notes do not show that each partition counted with its own run. ``make targets`` runs it on ``build/signoff/tsp/report.json``. ``make targets-power-bad`` runs it on ``tests/fixtures/power_release_1_1.json``, release 1.1's figure and notes from the clean run of ``820951b``, and passes only when it fails there with the power over the target::

    FAIL power_target: 209.895 mW against at most 178.4 mW, +0.0% against release 1.1's 209.895 mW

Checks of releases 1.0 and 1.1
------------------------------

Release 1.1 was an ECO on release 1.0's routed top, and its checks (``check-eco``, ``flat-timing-eco``, ``targets-eco``, ``views-check-eco``, ``equiv-final-eco``, ``scan-eco-sim``, ``xcheck-eco``, ``wrap-eco-sim-survivor``, ``miter-mutant-decode-step-eco``, ``budget-check-old``, ``budget-check-old-eco`` and ``layout-digest-eco``) served the released databases of releases 1.0 and 1.1 only. You run them from the release commits, ``34a5123`` (release 1.1) and ``820951b`` (release 1.2, which added the budget and digest checks of both tops), whose records stay in ``runs/``.

Checks of release 1.2
---------------------

Release 1.2 gives the partition new port budgets that both released tops and release 1.0's partition layout meet (``doc/partition_budgets.rst``, Release 1.2 split). No layout changes, and these checks show it.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Passes when
   * - port budgets
     - ``make flat-timing`` (CI step ``flat-timing``)
     - every timed port group of every copy is within its budget in ``BUDGET_SDC`` at ``ss_100C_1v60`` and ``ff_n40C_1v95`` on the top that make builds (section Port budgets)
   * - partition slack per port group
     - ``make flat-timing-quarter`` (CI step ``quarter-port-slack``)
     - the four runs pass; ``func_<corner>.port_slack`` gives the worst slack of each group at the budgets of ``BUDGET_SDC``, and a group without a setup or hold path fails the run unless ``BUDGET_UNTIMED`` names each of its ports
   * - the partition's sign-off at the new budgets
     - ``signoff run signoff/tsp_quarter_budgets.toml`` (in ``make signoff``; CI step ``budgets-sdc`` runs its ``sdc`` check)
     - ``SIGNOFF PASS``. Its ``sdc`` check was seen once to fail with the configuration naming ``constraints/tsp_quarter_func.sdc`` (``runs/partition_budgets.rst``, Release 1.2's budgets); no project check repeats that, since it would test the sign-off command's own check
   * - layouts unchanged
     - ``make layout-digest`` (CI step ``layout-digest``)
     - the DEF and GDS of the partition that make builds have the digests of release 2.2's partition (``tests/cases/layout_digests_2_2.txt``)
   * - layouts unchanged, bad input
     - ``make layout-digest-bad`` (CI step ``layout-digest``)
     - the comparison fails on a copy of the partition's DEF with one cell moved by one site, and on a copy of its GDS with the reference of one logic cell (not a filler, tap or decap) moved by 0.46 um

A run of ``make ci`` from a fresh clone of commit ``820951b``, with an empty build folder and an empty ``HOME``, passed all 37 steps in 27 minutes with 4 threads, beside the clean ``make signoff`` of the same commit. The run before it, at ``1b1a05d``, passed the same 37 steps in 32 minutes. There the new steps took 17 s (``layout-digest``), 118 s (``budgets-sdc``, ``SIGNOFF PARTIAL`` with its ``sdc`` check passed), under 1 s (``budget-check-old``) and 3 s (``quarter-port-slack``).

Port budgets
~~~~~~~~~~~~

``scripts/budget_check.py`` reads the budgets (the input and output delays from the mean arrival) from a partition constraint file and the figures of both ``func`` runs. A group fails when its maximum at ``ss_100C_1v60`` exceeds its max budget or its minimum at ``ff_n40C_1v95`` falls below its min budget. The report, ``budgets.txt`` in the flat timing folder, lists the other corner beside each figure. The check also fails on a missing file, a line that it cannot read, a group without figures or without a budget, and a group timed at one corner only. ``quarter_id``, ``scan_in`` and ``scan_out`` may go untimed, because the top ties the first and false paths cut the others in ``func``.

With release 1.0's budgets the check failed on the tops of releases 1.0 and 1.1 with six groups over (``runs/partition_budgets.rst``, Release 1.2's budgets). With the header line of a figure file deleted it stopped with an error at the first line of figures, without the untimed ports named it stopped at ``quarter_id[*] is not timed``, and with a budget or a figure that is not a finite number (``nan`` included) it stopped at that line. Each run deletes the figure files of an earlier run first, so the check never reads stale figures. ``make flat-timing-quarter`` with ``BUDGET_UNTIMED`` empty failed at the scan ports, which have no path in ``func``. An error exits with 2.

The layout digests are taken by ``scripts/layout_digest.py take`` on the build that the digest file names. Only the partition's digests are kept, because the top is laid out anew in each release. Release 2.2 lays the partition out again, so its digests (``tests/cases/layout_digests_2_2.txt``) were taken from the working build and the clean run of release 2.2 rebuilt the same files. Release 1.0's digests stay in ``tests/cases/layout_digests_1_0.txt`` for the commits of releases 1.2 to 2.1. A DEF's digest leaves out its comment lines, and a GDS's reads the dates of the library and of each structure as zeros. Builds with 4, 6 and 8 threads gave the same digests.

Results
-------

A run of ``make ci`` from a fresh clone of commit ``1fea15e`` (release 2.2's flow and checks), with an empty build folder and an empty ``HOME``, took 43 minutes with 6 threads, beside the clean ``make signoff`` of ``46e11db`` with 8 threads (``runs/signoff_clean.rst``, Release 2.2). All 38 steps passed; the new step ``shift-write`` took 4 s. The longest were ``quarter-signoff`` (844 s), ``tsp-function`` (595 s) and ``tsp-power`` (310 s). A second run, alone on the machine with CI's default of 8 threads, from a fresh clone of ``03e8223``, which adds only documents to ``46e11db``, passed all 38 steps in 42 minutes. A third, with 8 threads from a fresh clone of ``7892264``, which changes documents and the text of a crossing's reason, passed all 38 steps in 33 minutes; the longest steps were ``quarter-signoff`` (558 s), ``tsp-function`` (462 s) and ``tsp-power`` (275 s).

A run of ``make ci`` from a fresh clone of commit ``d8ed864``, release 2.0, with an empty build folder and an empty ``HOME``, took 42 minutes with 4 threads, beside the clean ``make signoff`` of the same commit, which took 8 threads of the 15 cores (``runs/signoff_clean.rst``, Release 2.0). All 35 steps passed. The longest were ``quarter-signoff`` (882 s), ``tsp-function`` (652 s) and ``tsp-power`` (276 s).

With 8 threads, from a fresh clone of commit ``e998979`` (release 2.0's sources with CI's new default), all 35 steps passed in 32 minutes, beside another CI run with 4 threads that took 47 minutes. The longest steps were ``quarter-signoff`` (509 s), ``tsp-function`` (476 s) and ``tsp-power`` (308 s).

The table below is that of release 1.0.

A run of ``make ci`` from a fresh clone of commit ``7018c3b``, with no ``build`` folder and an empty ``HOME``, took 27 minutes with 4 threads, beside the clean ``make signoff`` of the same commit (``runs/signoff_clean.rst``). All 28 steps passed. The earlier run at ``b608842`` had 26 steps and also took 27 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - ``quarter-function``
     - 346
     - ``SIGNOFF PARTIAL``, lock, design, bench, coverage and mutants passed
   * - ``tsp-function``
     - 549
     - ``SIGNOFF PARTIAL``, lock, design, bench, coverage and mutants passed
   * - ``quarter-flow``
     - 90
     - routed, GDS and views, checks passed
   * - ``quarter-early``
     - 17
     - ``SIGNOFF PARTIAL``
   * - ``tsp-synthesis`` to ``check-tsp``
     - 42
     - passed
   * - ``early-tsp``
     - 53
     - ``SIGNOFF PARTIAL``
   * - ``htree-tsp`` to ``gds-tsp``
     - 173
     - routed and streamed, no negative slack, limit, overflow, router violation, misplaced macro or open supply pin
   * - ``flat-timing``
     - 23
     - four runs passed
   * - ``quarter-ir``
     - 200
     - ``SIGNOFF PARTIAL``, power and ir passed
   * - ``targets``
     - 18
     - 33 targets passed
   * - ``quarter-equivalence``, ``tsp-equivalence``
     - 13
     - equivalent
   * - ``mutant-proof``
     - 25
     - equivalent
   * - ``views``
     - 81
     - views built, read-back passed, every read-back failed on its bad input
   * - ``quarter-scan``, ``tsp-scan``
     - 4
     - 10 and 56 chains passed
   * - ``reset-xcheck``
     - 0
     - passed

The two function runs take 15 of the 27 minutes, most of it in the mutants.

Not checked yet
---------------

* The project's floorplan check does not trace signal wires through the keep-out. The obstruction on li1 to met4 keeps the router out, and the sign-off command's routing check traces every wire.
* The top's static drop is judged with 10.93 mW for each partition copy, the busiest copy's measured power on the sustained workload in release 2.2's partition sign-off (10.921 mW) rounded up, because the partition's timing view carries no power. The targets fail if the partition's sign-off report gives more, or more than 2% less. The top's own cells take default activity in that analysis, and the SRAMs 6 mW each.
