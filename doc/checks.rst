Project checks
==============

Beside the sign-off command, the project runs a few checks of its own: the equivalence of the routed partition netlist with the RTL, a scan shift simulation through the partition's chains and a four-state simulation of the top after reset. Each is a make target in ``scripts/checks.mk``, and ``make ci`` runs them after the flow. Which tool runs each of them is listed in ``tools/README.rst``.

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
     - ``signoff run signoff/<level>.toml --only lock,design,bench,mutants``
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
   * - ``floorplan-tsp`` to ``early-tsp``
     - ``make floorplan-tsp``, ``pdn-tsp``, ``place-tsp``, ``check-tsp``, ``early-tsp``
     - each stage that ``flow/tsp.mk`` defines passes, and a stage without a rule is reported and left out
   * - ``quarter-equivalence``
     - ``make equiv-final-quarter``
     - the routed partition netlist is proved equal to the RTL
   * - ``tsp-equivalence``
     - ``make equiv-synth-top``
     - the synthesized top is proved equal to the RTL
   * - ``quarter-scan``
     - ``make scan-quarter-sim``
     - every chain of the routed partition shifts its patterns
   * - ``reset-xcheck``
     - ``make xcheck``
     - no control output of the top is unknown after reset

The sign-off command reads ``signoff/pending`` itself and reports ``SIGNOFF OPEN`` when everything that failed is listed there. The project's own checks have the keys ``equiv_final_quarter``, ``scan_shift_sim`` and ``four_state_sim``. A failing check whose key is listed does not stop CI and is counted as skipped, and a passing check whose key is still listed is reported, because its row must then be removed.

Every step runs with 4 threads (``CI_THREADS``) and is stopped after 3600 s (``CI_STEP_TIMEOUT``), which counts as a failure. CI must stay well under 180 minutes and aims at 30. The time of a run from a fresh clone is given under Results.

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

The top is not routed yet, so its last netlist is the synthesized one, which ``make equiv-synth-top`` proves. The top has two clocks, so that job turns the checker's control rule off and leaves glitches and clock-domain crossings to the sign-off command's crossings check.

Scan shift simulation
---------------------

``make scan-quarter-sim`` simulates the routed partition netlist on the PDK's cell models, from unknown flops, in shift mode: ``scan_en`` is 1, ``rst_n`` is 1, the clock runs at 40 ns and every other input is 0. ``scripts/scan_shift.py`` reads the chain lengths from the report of the scan stitch (``build/quarter/place/chains.txt``) and writes a bench that shifts three patterns back to back into each chain: a random one as long as the longest chain, its complement, and a second random one. Every flop therefore holds both a 0 and a 1 of every bit. A chain passes when ``scan_out`` stays unknown for the first L - 1 shifts, where L is the chain's length in the report, and then gives every bit it was sent, exactly L shifts later. A chain that is broken, shorter or longer than the report fails, and so does the check when the simulation does not end cleanly with the bench's own summary. The bench and its log are in ``build/checks/scan_quarter``.

To see the check fail, cut the scan input of one flop in a copy of the netlist and give the copy to the target::

    mkdir -p build/checks/scan_cut
    sed '123282s/\.SCD([^)]*)/.SCD()/' build/quarter/final/tsp_quarter.v > build/checks/scan_cut/tsp_quarter.v
    make scan-quarter-sim SCAN_QUARTER_NETLIST=build/checks/scan_cut/tsp_quarter.v

Line 123282 held the scan input of ``g_layer[4].g_other.u_layer.array1_bits[66]`` on chain 0. Chain 0 then gave an unknown value on all of its 631 bits, the other nine chains passed, and the target failed. A chain report in which chain 3 is one flop longer than built (``SCAN_QUARTER_CHAINS``) also failed, because ``scan_out`` of that chain was known after 314 shifts and 290 of its 631 bits were wrong.

The script takes a netlist, its top's name and one or more chain reports, each with an offset for its chain numbers, so it also serves the top with its four partitions. That run waits for the routed top (see Not checked yet).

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

Results
-------

A run of ``make ci`` from a fresh clone, with no ``build`` folder and an empty ``HOME``, took 43 minutes with 4 threads, while another sign-off run shared the machine. Every step passed, and ``check-tsp`` had no rule yet.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - ``quarter-function``
     - 1089
     - ``SIGNOFF PARTIAL``, lock, design, bench and mutants passed
   * - ``tsp-function``
     - 1350
     - ``SIGNOFF PARTIAL``, lock, design, bench and mutants passed
   * - ``quarter-flow``
     - 79
     - routed, GDS and views, check passed
   * - ``quarter-early``
     - 17
     - ``SIGNOFF PARTIAL``
   * - ``tsp-synthesis``, ``floorplan-tsp``, ``pdn-tsp``, ``place-tsp``
     - 19
     - passed
   * - ``early-tsp``
     - 34
     - ``SIGNOFF PARTIAL``
   * - ``quarter-equivalence``
     - 4
     - equivalent, 24,566 fill and tap cells dropped, 73 diodes let off
   * - ``tsp-equivalence``
     - 5
     - equivalent, 12 boxes compared at their pins
   * - ``quarter-scan``
     - 0
     - 10 chains of 314 and 315 flops passed
   * - ``reset-xcheck``
     - 1
     - passed

The two sign-off runs take 40 of the 43 minutes. Most of that is the build of the testbench in the bench and mutants checks, where the C++ compiler spends about 15 minutes on the one 13 MB file that the testbench module becomes. CI therefore misses its aim of 30 minutes until that build is shorter.

Not checked yet
---------------

* The scan shift simulation of the top with its four partitions, which needs the routed top and its chain report. Run it with the top's netlist, the partition netlist under ``--blocks``, and the top's report with the partition's report given four times as ``chains.txt+0`` to ``chains.txt+30``, holding ``rst_n`` and ``reg_rst_n`` at 1.
* The equivalence of a routed top, which does not exist yet. ``equiv-synth-top`` proves the synthesized one.
* The floorplan and scan check of the top (``check-tsp``), which has no rule yet.
