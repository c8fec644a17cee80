Integration notes
=================

The sector processor ``tsp`` is a hard macro of 2420 x 2420 um in sky130 (``sky130_fd_sc_hd``). It contains four copies of the partition ``tsp_quarter``, eight SRAMs of ``sky130_sram_macros`` and the top level's own logic, and it routes on met1 to met5. Stubs enter on the west edge, records leave on the east edge, and the clocks, resets, register port and scan pins are on the south edge. The north edge has no pins.

Unless a figure names another source, it was read from the final layout of the clean sign-off run (``runs/signoff_clean.rst``), whose DEF is ``build/tsp/final/tsp.def``, or from the hand-off views that ``make views-tsp`` wrote from that layout into ``build/tsp/views``. Pin positions, strap positions and the keep-out's contents were read from the DEF by one-off scripts, which are not part of the flow. The clock arrivals marked "hand-off views" were timed for this note on ``tsp.v`` with ``tsp_<corner>.spef``, the partition's timing view of the same corner and ``tsp_func.sdc``, one corner per session.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Outline
     - 2420 x 2420 um (5.86 mm2), origin at the lower left corner
     - ``DIEAREA`` of the DEF, ``SIZE`` of ``tsp.lef``
   * - Core (standard-cell rows)
     - x 10.12 to 2409.94 um, y 10.88 to 2409.92 um
     - ``ROW`` statements of the DEF
   * - Orientation
     - R0 (DEF ``N``)
     - the flow builds and checks only this one
   * - Routing layers used
     - met1 to met5
     - DEF
   * - Abstract
     - ``CLASS BLOCK``, no ``SYMMETRY`` statement
     - ``tsp.lef``

You place the block R0, so that the stub pins face the deserializers on the west and the track pins face the serializer on the east. No other orientation was checked. The abstract obstructs nwell, pwell and li1 to met4 over the whole outline except the keep-out, and met5 where the block has met5 shapes. Your own cells and wires must stay outside the outline, except for the monitor in the keep-out and the supply connections at the strap ends.

Signal pins
-----------

Positions are pin centres along the edge in um. The west and east pins are met3 rectangles of 0.8 x 0.3 um that touch the edge, and the south pins are met2 rectangles of 0.14 x 0.49 um. A comparison of the pin shapes in ``tsp.lef`` with those in the final DEF found all 529 pins identical. The plan of the pins is in ``doc/floorplan.rst``, Pins, and where the two differ, the positions here are those of the layout.

.. list-table:: West edge (positions in y)
   :header-rows: 1

   * - Ports
     - Pins
     - Span (um)
     - Layer
   * - ``stub_data[63:0]``, ``stub_valid[1:0]`` (pair 0)
     - 66
     - 339.66 to 749.70
     - met3
   * - ``stub_strobe``
     - 1
     - 813.62
     - met3
   * - ``stub_data[127:64]``, ``stub_valid[3:2]`` (pair 1)
     - 66
     - 877.54 to 1288.26
     - met3
   * - ``stub_data[191:128]``, ``stub_valid[5:4]`` (pair 2)
     - 66
     - 1374.62 to 1784.66
     - met3
   * - ``stub_data[255:192]``, ``stub_valid[7:6]`` (pair 3)
     - 66
     - 1912.50 to 2323.22
     - met3

.. list-table:: East edge (positions in y)
   :header-rows: 1

   * - Ports
     - Pins
     - Span (um)
     - Layer
   * - ``trk_data[63:0]``
     - 64
     - 975.46 to 1233.86
     - met3
   * - ``trk_valid``
     - 1
     - 1237.94
     - met3

.. list-table:: South edge (positions in x)
   :header-rows: 1

   * - Ports
     - Pins
     - Span (um)
     - Layer
   * - ``scan_in``, ``scan_out`` of chains 10 to 19
     - 20
     - 11.27 to 58.65
     - met2
   * - ``rst_n``, ``reg_rst_n``, ``reg_clk``
     - 3
     - 64.17, 72.45, 80.73
     - met2
   * - ``reg_req``, ``reg_write``
     - 2
     - 89.01, 96.83
     - met2
   * - ``reg_addr[11:0]``
     - 12
     - 105.11 to 195.73
     - met2
   * - ``reg_wdata[31:0]``
     - 32
     - 204.01 to 459.31
     - met2
   * - ``reg_ack``, ``reg_error``
     - 2
     - 467.59, 475.41
     - met2
   * - ``reg_rdata[31:0]``
     - 32
     - 483.69 to 738.99
     - met2
   * - ``clk``
     - 1
     - 1572.05, in the clock lane (x 1552 to 1592)
     - met2
   * - ``scan_en``
     - 1
     - 1613.91
     - met2
   * - ``scan_in``, ``scan_out`` of chains 0 to 9
     - 20
     - 1618.05 to 1693.03
     - met2
   * - ``scan_in``, ``scan_out`` of chains 30 to 39
     - 20
     - 1696.71 to 1771.69
     - met2
   * - ``scan_in``, ``scan_out`` of chains 40 to 54
     - 30
     - 1775.83 to 1889.91
     - met2
   * - ``scan_in[55]``, ``scan_out[55]``
     - 2
     - 1894.05, 1897.73
     - met2
   * - ``scan_in``, ``scan_out`` of chains 20 to 29
     - 20
     - 2380.73 to 2409.25
     - met2

The block was signed off with every input driven by a ``sky130_fd_sc_hd__buf_4`` and every output loaded with 20 fF (``constraints/tsp_func.sdc``, Port environment). You should therefore put a driver close to each input pin and keep the wire at each output short, or buffer it near the pin. The timing models give each pin's capacitance (3.1 to 38.4 fF on the inputs at ``ss_100C_1v60``, the largest on ``scan_en``) and each output's ``max_capacitance`` (181 to 495 fF at ``ss_100C_1v60``).

Power pins
----------

The block's supplies enter only at the ends of its met5 straps, which run across the whole outline from the west edge to the east edge. Each strap end is a pin of 5.0 x 4.0 um (x by y) on met5 at the edge, with a second shape of 1.6 x 4.0 um inside it. You connect to each strap end on met5.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Strap width (um)
     - Pitch (um)
     - Strap centres in y (um)
     - Feeds
   * - ``VDD``
     - met5
     - 4.0
     - 50
     - 59.28 to 2409.28
     - 48 on the west edge, 48 on the east edge
   * - ``VSS``
     - met5
     - 4.0
     - 50
     - 34.28 to 2384.28
     - 48 on the west edge, 48 on the east edge

VDD and VSS straps alternate 25 um apart. The grid design is given in ``doc/floorplan.rst``, Power grid. The simplest connection is a met5 strap of your own on the same pitch and offsets, which continues each of the block's straps at both edges. Every one of the 192 feeds must be connected, because the block's drop analysis holds all of them at the supply voltage.

The drop limit is 3% of 1.8 V per rail, for both levels of the block together (``doc/floorplan.rst``, Power grid). Sign-off and the block's own analysis both take the strap ends as ideal supplies, so whatever your grid drops before the strap ends comes on top of the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Source
   * - The block's budget, top level 2.0% and partition 0.9%
     - 2.9%
     - 2.9%
     - ``doc/floorplan.rst``, Power grid
   * - Worst drop of the top level
     - 0.452% (8.13 mV)
     - 0.441% (7.95 mV)
     - ``runs/power.rst``, Summed drop (``make ir-tsp``)
   * - Top level's drop at the partitions' pins, plus the partition's own drop
     - 0.283%
     - 0.274%
     - same
   * - Left for your grid, against the measured drop
     - 2.548% (45.9 mV)
     - 2.559% (46.1 mV)
     - 3% less the worst drop above
   * - Left for your grid, against the block's budget
     - 0.1% (1.8 mV)
     - 0.1% (1.8 mV)
     - 3% less 2.9%

The block's budget leaves only 0.1% to your grid. The measured drop leaves about 2.5%, but that figure is a static estimate at the typical corner, in which each SRAM is taken at 6 mW, each partition at 10.93 mW and the top level's cells at default activity. Dynamic drop was not analysed.

Keep-out for the monitor
------------------------

The keep-out at x 1352 to 1552 um and y 868 to 1068 um (in the block's coordinates) is reserved for the chip's dose and process monitor. The block places no cell there and draws no shape on li1 to met4. The final DEF carries a hard placement blockage and routing blockages on li1 to met4 over it, and a check of the DEF found none of the 342,683 standard cells and no wire or supply shape on li1 to met4 inside it. The project's own floorplan check (``make targets``, ``doc/checks.rst``, Targets across the levels) tests the cells and supply wires, and the sign-off command's routing check traces the signal wires.

Met5 does cross the keep-out. Eight of the block's straps pass over it (VSS at y 884.28, 934.28, 984.28 and 1034.28 um, VDD at 909.28, 959.28, 1009.28 and 1059.28 um), and 29 signal wires that the router ran straight across on met5, between y 902.7 and 1065.9 um.

You place the monitor in the keep-out and wire it on li1 to met4 there. Because the block closes li1 to met4 all around the keep-out, every wire that leaves the monitor must rise to met5 inside the keep-out and leave it on met5. In this layout the met5 tracks that are free over the keep-out lie only in its southern part, with centre lines between y 868.8 and 929.9 um, between the block's straps. Only a few of them stay free all the way to a die edge. For a wire of 1.6 um at 1.6 um spacing, the free centre lines are y 888.7 to 889.3, 913.7 to 916.5 and 929.7 to 929.9 um towards the west edge, and y 878.7 to 879.9, 888.7 to 892.7, 913.7 to 913.8 and 929.7 to 929.9 um towards the east edge. These windows come from the final DEF and were not tried with a router. The monitor's supply could be taken from the block's straps over the keep-out through vias down to met4, which was not tried either.

``tsp.lef`` opens the keep-out on nwell, pwell and li1 to met4, and on met5 it obstructs only the block's own met5 shapes (756 rectangles, taken from the GDS by ``flow/abstract_met5.py``), so a router that reads only the abstract sees the free met5 tracks above. ``make views-check`` fails unless a met5 wire of the minimum width can run from a die edge to a place over the keep-out on the abstract, and it found three such ways in the signed-off layout (``doc/checks.rst``, Hand-off views). You place the monitor as a fixed instance, because your placer treats the whole outline as the block's.

Clocks
------

``clk`` enters on the south edge in the clock lane. A scripted H-tree takes it to the four partitions' clock pins, and a conventional tree of the top level, delayed to match the partitions, takes it to the top level's registers and the SRAMs. The figures below are the block's own insertion delays.

.. list-table:: ``clk``
   :header-rows: 1

   * - Figure (ns)
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
     - Source
   * - Latest arrival at any register or SRAM clock pin (``clock_insertion``)
     - 5.495
     - not run
     - 2.047
     - ``build/checks/flat_timing/func_<corner>.summary``, ``make flat-timing``
   * - Late arrival over all ``clk`` flops of both levels, earliest and latest (``clock_late_first``, ``clock_late_last``)
     - 5.251, 5.495
     - not run
     - 1.937, 2.047
     - same
   * - Partition clock pins, early and late, all four
     - 2.770, 3.062
     - not run
     - 1.031, 1.140
     - ``build/tsp/final/clock_<corner>.txt``, ``make final-tsp``
   * - Reference register of the port budgets (``u_readout.queue[205]``), early and late
     - 4.875, 5.388
     - 2.698, 2.982
     - 1.822, 2.014
     - hand-off views
   * - Transition at the pin with the constraints' ``buf_4`` drive
     - 0.079
     - 0.044
     - 0.032
     - hand-off views
   * - Pin capacitance (pF)
     - 0.0228
     - 0.0222
     - 0.0218
     - ``tsp_<corner>.lib``

The four tap arrivals and the slack of every ghost path between the partitions at both corners are in ``runs/excerpts/htree.txt``, and the flat timing summaries in ``runs/excerpts/flat_timing.txt``.

Your clock tree must deliver at ``clk``:

- 112.224 MHz (8.91 ns) with a 50% duty cycle. The road maps give their read data after the falling edge, and those paths have 0.978 ns of setup slack at ``ss_100C_1v60`` (``runs/margins.rst``, an estimate). Any distortion of the duty cycle at the pin comes out of that slack.
- A transition of at most 0.5 ns, the limit of the constraints and the ``max_transition`` of the timing models. The block was signed off with a ``buf_4`` at the pin (0.079 ns at ``ss_100C_1v60``). A slower edge is covered by the models' tables but was not timed by the block's own sign-off.
- Jitter within the uncertainty that the block's constraints already take on both clocks, 0.27 ns for setup and 0.05 ns for hold, beside 5% on-chip variation on cells and wires (``constraints/tsp_func.sdc``, Main clock and On-chip variation).
- An insertion that lets your registers at the stub and track interfaces see the clock when the reference register does. That register stands for the mean arrival at the block's registers (about 5.13 ns after the pin at ``ss_100C_1v60``, 2.84 ns at ``tt_025C_1v80`` and 1.92 ns at ``ff_n40C_1v95``), and the port budgets below count from it. The timing models' arcs include this insertion.

``reg_clk`` clocks only the register port (``tsp_reg_port``) and chain 55. It runs at 50 ns (20 MHz) and needs no phase relation to ``clk``. Every path between the clocks passes the register port's handshake, whose levels cross through two-flop synchronizers, and the constraints bound those paths to one ``clk`` period (``constraints/tsp_func.sdc``, Register port crossing). The handshake that you drive, and the ``reg_clk`` edges at which ``reg_ack`` rises and falls, are given in ``doc/interface.rst``, Register port, Handshake.

.. list-table:: ``reg_clk``, from the hand-off views
   :header-rows: 1

   * - Figure (ns)
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
   * - Arrival at the register port's flops, earliest and latest
     - 1.585, 1.957
     - 0.886, 1.091
     - 0.595, 0.730
   * - Reference register of the port budgets (``u_reg_reset_sync.capture[0]``), early and late
     - 1.744, 1.928
     - 0.972, 1.074
     - 0.651, 0.720
   * - Transition at the pin with the constraints' ``buf_4`` drive
     - 0.054
     - 0.031
     - 0.023
   * - Pin capacitance (pF)
     - 0.0102
     - 0.0100
     - 0.0100

In scan shift both clocks run at 40 ns (25 MHz).

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Both are active low and asynchronous at the pins. Each enters a synchronizer of two flip-flops with an asynchronous clear followed by two retiming flip-flops, and all other logic resets synchronously from it (``doc/specification.rst``, Resets and clocks). You must drive them without glitches, because the block does not filter them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Assertion
     - Release
   * - ``rst_n``
     - south, x 64.17 um
     - ``trk_valid`` is low within 3 ``clk`` cycles
     - the domain leaves reset at the end of cycle 3, and the first ``stub_strobe`` in cycle 4 or later starts an event
   * - ``reg_rst_n``
     - south, x 72.45 um
     - ``reg_ack``, ``reg_error`` and ``reg_rdata`` are 0 within 3 ``reg_clk`` cycles
     - a ``reg_req`` that is high at the end of cycle 4 is refused with ``reg_error``, and one that rises in cycle 5 or later is served

The rule for their length, from ``doc/interface.rst``, Resets, is: "Each must be held low for at least 150 ns (17 ``clk`` cycles and 3 ``reg_clk`` cycles) with both clocks running. Both must be asserted at power-up." The specification derives the 150 ns from the slowest receiver, the ``reg_clk`` side (``doc/specification.rst``, Resets and clocks). After ``rst_n`` is released, a register access is answered with ``reg_error`` for up to 4 ``reg_clk`` cycles, until the ``reg_clk`` side has seen the release. A release needs no timing relation to either clock. One that misses the recovery time of the first edge only starts the domain one cycle later. Inside the block, the path from each reset pin to its synchronizer is bounded to one ``clk`` period with no hold check (``constraints/tsp_func.sdc``, Asynchronous resets), and it meets that bound with 6.903 ns of slack at ``ss_100C_1v60`` (``runs/margins.rst``). In scan shift both resets must be held at 1.

Port budgets
------------

Each budget is the part of the period that your side of a path may use. It counts from the mean arrival of the clock at the block's own registers, which the hand-off constraints represent by the reference registers in the clock tables, and not from the clock pin. The maximum applies at ``ss_100C_1v60`` and the minimum at ``ff_n40C_1v95``. The last column gives the slack that the block keeps on its own side, from the flat timing runs (``runs/margins.rst``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Max (ns)
     - Min (ns)
     - Block's slack, setup at ss and hold at ff (ns)
   * - Stub inputs
     - ``stub_data``, ``stub_valid``, ``stub_strobe``
     - ``clk``
     - 3.6
     - 0.0
     - 0.385, 0.104
   * - Track outputs
     - ``trk_data``, ``trk_valid``
     - ``clk``
     - 4.5
     - 0.0
     - 0.959, 0.211
   * - Register port inputs
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 22.0
     - 0.0
     - 19.696, 0.129
   * - Register port outputs
     - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - ``reg_clk``
     - 22.0
     - 0.0
     - 24.483, 0.504
   * - Scan ports in ``func``
     - ``scan_in``, ``scan_out`` of chains 0 to 54, and of chain 55
     - ``clk``, and ``reg_clk`` for chain 55
     - 4.0, and 22.0 for chain 55
     - 0.0
     - not timed, false paths in ``func``
   * - Data and scan ports in ``shift``
     - the ports above, ``scan_in`` and ``scan_out``
     - as in ``func``
     - 10.0
     - 0.0
     - scan inputs 24.251, 0.082, scan outputs 25.074, 0.085
   * - Scan enable in ``shift``
     - ``scan_en``
     - ``clk``
     - 10.0
     - 0.0
     - 7.498, 0.118

The budgets come from ``constraints/tsp_func.sdc`` and ``constraints/tsp_shift.sdc`` (Budgets from the mean clock arrival, and the groups that follow it). If your registers at an interface see the clock at the same time as the reference register, the following holds:

- For an input, your clock-to-output time, wire and buffers may take at most the maximum at ``ss_100C_1v60`` and must take at least 0 ns at ``ff_n40C_1v95``.
- For an output, your wire, buffers and register setup may take at most the maximum, and the hold time of your register less your shortest wire delay must not exceed 0 ns.
- A register of yours that sees the clock d ns before the reference has d ns more for the setup of an input path and d ns less hold margin on it. For an output it is the reverse.

The stub budget of 3.6 ns assumes that the deserializers abut the west edge, and the track budget of 4.5 ns leaves room to cross the die to the serializer. Case analysis holds ``scan_en`` at 0 in ``func``, where it has no budget. In ``shift`` it is timed like the other ``clk`` inputs, at every flop's scan enable, every clock gate's test enable and the reset synchronizers' bypass (``constraints/tsp_shift.sdc``, Scan enable). The ``reg_clk`` flops of chain 55 and the ``reg_clk`` reset synchronizer must see it within 30 ns of the ``clk`` edge that it follows, with the trees' insertion left out. That is the shift period less 10 ns, which cover the ``clk`` insertion from which the budget counts, and it holds when the tester runs the two clocks in phase, as it does in shift.

Scan
----

Every flip-flop of the block lies on one of 56 chains from ``scan_in[i]`` to ``scan_out[i]``. Partition q owns chains 10q to 10q+9, the top level's ``clk`` flops lie on chains 40 to 54, and its ``reg_clk`` flops on chain 55. No chain mixes the two clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Clock
     - Flops per chain
   * - 0 to 9, 10 to 19, 20 to 29, 30 to 39
     - ``u_quarter0`` to ``u_quarter3``
     - ``clk``
     - 315 on chains with an even partition index (10q, 10q+2, ...), 314 on the odd ones
   * - 40 to 54
     - top level
     - ``clk``
     - 427 on chains 40, 43, 47 and 51, 426 on the others
   * - 55
     - top level
     - ``reg_clk``
     - 89

The lengths come from the scan stitch reports ``build/quarter/place/chains.txt`` and ``build/tsp/place/chains.txt``. The block holds 19,063 scan flops, 18,974 of them on ``clk``, which agrees with the flat timing's count of ``clk`` flops. One load of the longest chain takes 427 shifts, 17.08 us at 40 ns.

To shift, you hold both resets at 1, drive ``scan_en`` to 1 within its budget (section Port budgets), and run both clocks in phase at 40 ns (25 MHz). ``constraints/tsp_shift.sdc`` holds the resets by case analysis (Resets) and times ``scan_en`` (Scan enable), so ``scan_en`` may change in any shift cycle, the first and the last included. While ``scan_en`` is 1 the clock gates pass the clock and the reset synchronizers hold their outputs inactive. In functional operation ``scan_en`` must be 0.

The shift simulation of the routed netlists (``make scan-top-sim``, ``doc/checks.rst``, Scan shift simulation) passed all 56 chains in the clean run. No capture patterns were generated, and no capture mode is constrained.

Power
-----

The power figures come from the sign-off command's power check at ``tt_025C_1v80``, with the activity of the testbench's workload run (``runs/power.rst``). The sustained figures count only the 400 events of that run, from 63,815 to 163,607 ns, which the workload prints as ``traffic_start_ns`` and ``traffic_end_ns``.

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
     - Source (``runs/power.rst``)
   * - Partition, busiest copy (``u_quarter2``), sustained
     - 11.277
     - Partition copies
   * - Partition, whole run
     - 9.089
     - Power by class
   * - Top level's cells and SRAMs, sustained
     - 161.849
     - Power by class
   * - of which the SRAMs, with 6 mW each assumed on top of their views
     - 90.222
     - Power by class
   * - Top level's cells and SRAMs, whole run
     - 152.384
     - Power by class
   * - Whole block, sustained (161.849 + 4 x 11.277)
     - 206.959
     - Top by hierarchy, and the whole sign-off of the top recorded in ``runs/signoff.csv``

These figures leave out glitch power, because the activity comes from a simulation without cell delays. The workload sends the full stub rate in one event of four. A stream at the full rate in every event would draw more and was not measured. No other corner was run, and the SRAMs' power is only that of their views plus the assumed 6 mW each.

Hand-off views
--------------

``make views-tsp`` (``flow/tsp.mk``, rule ``views-tsp``) builds the top's layout as far as needed, runs the final stage's checks (``final-tsp``) and writes the views to ``build/tsp/views``, with a ``README.txt`` that lists them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tsp.gds``
     - layout, with the SRAMs' and the partitions' layouts merged in
   * - ``tsp.lef``
     - abstract, open on nwell, pwell and li1 to met4 over the keep-out, and on met5 wherever the block has no met5 shape
   * - ``tsp_<corner>.lib``
     - timing model, one for each of ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, each written with only that corner loaded
   * - ``tsp.v``
     - top-level netlist, with ``u_quarter0`` to ``u_quarter3`` as instances of ``tsp_quarter``
   * - ``tsp_quarter.v``
     - partition netlist
   * - ``tsp_<corner>.spef``
     - top-level parasitics
   * - ``tsp_quarter_<corner>.spef``
     - partition parasitics, to be read under each partition instance
   * - ``tsp_func.sdc``, ``tsp_shift.sdc``
     - constraints of each mode as plain commands, with the port budgets resolved against the reference registers

For the chip's own timing you use the LEF and the timing models. The netlists, parasitics and constraints let you time the block itself, for example in a flat run, and they must be linked with the SRAMs' views from ``sky130_sram_macros``.

``make views-check`` (``scripts/views.mk``) reads the views back. It compares the LEF's pin shapes and its opening at the keep-out with the GDS, looks for a free met5 way from a die edge to the keep-out, checks that the constraints are plain commands, reads each mode's constraints on the netlists with the parasitics at each corner, and times the ports of the routed top and of its model at each corner, which must agree within 10 ps where the model is optimistic and 20 ps where it is pessimistic. ``make views-check-bad`` gives each of these checks a damaged copy, on which it must fail. Both ran in the clean run and passed (``doc/checks.rst``, Hand-off views). The models were at most 7.3 ps pessimistic and 0.7 ps optimistic.

Estimates on the SRAMs' typical views
-------------------------------------

The SRAMs have one timing view only, at the typical corner (``TT_1p8V_25C``), which the constraints derate by 10% either way (``constraints/tsp_func.sdc``, SRAM timing). Every path that starts or ends at an SRAM therefore has an estimated slack at ``ss_100C_1v60`` and ``ff_n40C_1v95``. These paths lie inside the block and do not appear in the timing models, but the block's timing rests on them.

.. list-table:: From ``runs/margins.rst``, slacks in ns
   :header-rows: 1

   * - Class
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
   * - SRAM writes and addresses
     - 0.959
     - 0.495
     - 6.029
     - 0.148
   * - Road-map reads
     - 0.978
     - 5.347
     - 2.833
     - 4.962
   * - Hit-buffer reads
     - 1.619
     - 5.540
     - 3.083
     - 4.977

The SRAMs' power and their share of the drop rest on their views and the assumed 6 mW each in the same way. Sign-off's layout checks of the top take the SRAMs as the kit's black boxes.

Release 1.1
-----------

Release 1.1 adds the layer counters as an ECO on the routed top of release 1.0 (``runs/eco_layer_counters.rst``). For the chip, it changes the following.

- Registers. ``LAYER_STUBS`` at 0xF20 to 0xF27 is new: eight read-only 32-bit counters of the stubs that the input stage accepts per layer since ``rst_n``, which wrap and ignore writes without error (``doc/interface.rst``, Register map, and Accesses that meet the pipeline, for the ordering rule of a read during traffic). Release 1.0 answered these addresses with ``reg_error``. Every other address and every port behaves as in release 1.0, cycle for cycle.
- Scan. The 265 new flops stand on the top level's ``clk`` chains 40 to 54, which now hold 431 (chain 40), 430 (41), 445 (42 and 44), 447 (47 and 51) and 446 flops (the others). The partitions' chains and chain 55 are unchanged. The block holds 19,328 scan flops, 19,239 of them on ``clk``. One load of the longest chain takes 447 shifts, 17.88 us at 40 ns. Scan patterns made for release 1.0 do not fit and must be generated again for release 1.1; none were generated for either release. The shift simulation passed all 56 chains on the ECO's routed netlists (``make scan-eco-sim``).
- Views to replace. ``make views-eco`` writes release 1.1's views to ``build/eco/layer_counters/views``, with the same files as release 1.0's (section Hand-off views). Replace the GDS, the top-level netlist ``tsp.v``, the top-level parasitics ``tsp_<corner>.spef``, the timing models ``tsp_<corner>.lib`` and the constraints ``tsp_func.sdc`` and ``tsp_shift.sdc``: the port budgets now resolve against the reference register ``u_readout.queue[189]`` of the functional mode instead of ``u_readout.queue[205]``. The partition's netlist and parasitics (``tsp_quarter.v``, ``tsp_quarter_<corner>.spef``) are byte for byte those of release 1.0.
- The LEF stays. Release 1.1 keeps every pin, the outline, the keep-out and every met5 and via4 shape of release 1.0 (sign-off's ``frozen`` check). The ECO's own abstract holds the same lines as release 1.0's ``tsp.lef``, pin by pin, and differs only in the order of the pins, because the ECO's database is read back from DEF, which lists the supplies first (``make views-check-eco``, which also fails on an abstract with one pin moved). You keep release 1.0's ``tsp.lef``.
- Clock. The insertion delay over all ``clk`` flops is 6.015 ns at ``ss_100C_1v60`` (release 1.0: 5.495 ns), with a skew of 0.733 ns (0.244 ns) against the block's limit of 0.8 ns; the latest flops are the counters. At ``ff_n40C_1v95`` the figures are 2.230 ns and 0.284 ns. The partitions' tap arrivals are unchanged within 1 ps (``make targets-eco``).
- Supplies and drop. The straps and their feeds are unchanged. The summed static drop is 0.286% on VDD and 0.276% on VSS (release 1.0: 0.283% and 0.274%).
- Power. Sign-off's power check gives 209.895 mW for the block on the sustained workload at ``tt_025C_1v80`` (release 1.0: 206.959 mW), with the same activity run and the same assumptions as section Power.

Release 1.2
-----------

Release 1.2 changes no layout. ``make layout-digest`` and ``make layout-digest-eco`` show that the DEF and GDS that make builds are those of the builds of release 1.0 and of release 1.1. The views are built from those databases by the same scripts and constraints as before, so you keep the views of release 1.0, or of release 1.1 if you take the layer counters. The views themselves were not compared with the released files, only read back as before. The block's own port budgets of section Port budgets are unchanged.

What changes is the split of the cycle between the top level and the partition ``tsp_quarter`` inside the block (``doc/partition_budgets.rst``, Release 1.2 split). The max budgets of the configuration inputs, ``cfg_rdata`` and the candidates rise to 4.65, 6.15 and 5.75 ns, so that the routed tops of both releases meet every partition budget, and release 1.0's partition meets them in its own sign-off (``signoff/tsp_quarter_budgets.toml``). If you or a later release change the partition, the change must be signed off against ``constraints/tsp_quarter_budgets.sdc``. A partition that meets them keeps the port paths of both tops in time, because both tops are within the same budgets. At release 1.2 the partition's own flow still read release 1.0's budgets in ``constraints/tsp_quarter_func.sdc``, so that make rebuilt the released databases. From release 2.2, which lays the partition out again, the flow reads release 1.2's.

Release 2.0
-----------

Release 2.0 builds the layer counters of release 1.1 from the RTL and gates the clocks of the top level's SRAM ports and idle register groups (``doc/power.rst``, and ``doc/specification.rst``, Clock gating (release 2.0)). The top is laid out anew in release 1.0's outline, pins, macro and partition placement and keep-out, and the partition keeps release 1.0's layout. For the chip, it changes the following.

- Footprint and pins stay. The abstract of release 2.0 has release 1.0's outline and every pin with its direction, use, layer and rectangles (``make pins-check`` against a table taken from release 1.0's ``tsp.lef``). The keep-out for the monitor is where it was, and the met5 shapes over it follow the new top's own wiring, so take the new ``tsp.lef``.
- Registers. The register map is that of release 1.1, with ``LAYER_STUBS`` at 0xF20 to 0xF27 (``doc/interface.rst``, Register map). Release 1.1's bench passes unchanged on release 2.0's RTL and on both of its netlists. No proof of equality between the two releases' RTL was run.
- Views to replace. Replace the GDS, the LEF, the top-level netlist ``tsp.v``, the top-level parasitics ``tsp_<corner>.spef``, the timing models ``tsp_<corner>.lib`` and the constraints ``tsp_func.sdc`` and ``tsp_shift.sdc`` with those of ``make views-tsp``. The partition's netlist and parasitics are those of release 1.0.
- Scan. The top level holds 6,764 scan flops on its ``clk`` chains 40 to 54 (445 flops each) and 89 on chain 55 (``reg_clk``). Flops behind a clock gate share the chains with the others, since ``scan_en`` opens every gate. Patterns made for earlier releases do not fit and must be generated again. The shift simulation passed all 56 chains on the routed netlists (``make scan-top-sim``).
- Clock. The top's 41 clock gates are the library's ``sky130_fd_sc_hd__sdlclkp_2`` with their test enable on ``scan_en``. The tree balances each gated branch against the free flops (``doc/floorplan.rst``, Clock tree). Over all ``clk`` flops of both levels the insertion delay is 5.911 ns at ``ss_100C_1v60`` with a skew of 0.718 ns against the limit of 0.8 ns, and 2.131 ns with 0.238 ns at ``ff_n40C_1v95`` (``make flat-timing``). The partitions' taps arrive within 1 ps of each other.
- Power. Sign-off's power check gives 156.788 mW for the block on the sustained workload at ``tt_025C_1v80``, against 209.895 mW for release 1.1, with the same workload, window and assumptions as section Power (``runs/power_gating.rst``).

Release 2.1
-----------

Release 2.1 keeps release 2.0's RTL and lays the top out anew with spare islands in its base, so that a later fix can be made in the metal and via layers alone, and with tracks kept free for the wires of such a fix (``doc/floorplan.rst``, Spare cells). The partition keeps release 1.0's layout. For the chip, it changes the following.

- Footprint and pins stay. The abstract has release 1.0's outline and every pin with its direction, use, layer and rectangles (``make pins-check``). Take the new ``tsp.lef``, whose met5 obstructions follow the new top's own wiring.
- Views to replace. Replace the GDS, the LEF, the top-level netlist ``tsp.v``, the top-level parasitics ``tsp_<corner>.spef`` and the timing models ``tsp_<corner>.lib`` with those of ``make views-tsp``. The constraints, the register map and the partition's netlist and parasitics are those of release 2.0.
- Spare cells. The netlist holds 754 spare cells in 46 islands, named ``spare_<island>_<cell>_<n>``, with a tie cell ``spare_<island>_tie`` in each island. Every gate input is tied low and every gate output is open. The 56 spare flops (sdfxtp_1) are clocked by ``clk``, enabled by ``scan_en``, have ``D`` tied low and sit on the scan chains. The spare map (``make spares-map``, ``build/checks/spares/spare_map.txt``) gives each spare's type, island and place. A fix takes the nearest spares of the types that it needs and reconnects them in the metal layers. A long wire must start at a buf_16 and end at a buf_8 or buf_16 input, for the slew limit and the antenna rule. The islands beside ``u_config``'s response register hold 12 flops and 12 strong buffers for register changes.
- Free tracks. A met3 band along channel A and a met2 strip up the column gap were kept from the router, so that at least 21 met2 to met4 tracks stay free on the path from channels A and B to the response register (``make tracks-check``).
- Scan. The top holds 6,820 scan flops: 6,731 on its ``clk`` chains 40 to 54 (448 or 449 flops each, the spare flops included) and 89 on chain 55 (``reg_clk``). The chains' contents and order changed, so test patterns must be generated again. The shift simulation passed all 56 chains on the routed netlists (``make scan-top-sim``).
- Clock. The trees are built from clkbuf_4, clkbuf_8 and clkbuf_16 and balanced again on the routed wires. Over all ``clk`` flops of both levels the skew is 0.566 ns at ``ss_100C_1v60`` and the insertion delay 5.738 ns (``make flat-timing``).
- Power. The spare flops are clocked in every cycle; their share and the block's figure are in the power record (``runs/power_gating.rst``, Release 2.1).

Release 2.2
-----------

Release 2.2 mends a hazard of the partition: a ``SHIFT`` write during an event could lose or double a track at a quarter boundary, because the two quarters judged one run of roads with two values of the entry. Each partition now confirms an event's roads once, at +6 (``doc/specification.rst``, Ghost exchange). It also times ``scan_en`` in shift. The partition and the top are laid out again, the partition in its frozen outline with release 1.2's budgets in its flow, the top in release 1.0's outline, pins and macro and partition placement. For the chip, it changes the following.

- Footprint and pins stay. The abstract has release 1.0's outline and every pin (``make pins-check``). Take the new ``tsp.lef``, whose obstructions follow the new wiring.
- Views to replace. Replace the GDS, the LEF, both netlists, the parasitics, the timing models and the constraints with those of ``make views-tsp``. The register map, the ports and the cycle counts at the ports are release 2.1's.
- Scan enable. The shift constraints time ``scan_en`` against ``clk`` with its budget of 10.0 ns max and 0.0 ns min, and its paths into the ``reg_clk`` flops within 30 ns (section Port budgets). Run both clocks in phase in shift.
- Scan. The chains' contents changed with the new layouts, so test patterns must be generated again. The lengths are those of release 2.1: each partition holds 3,145 scan flops on its ten chains (315 or 314 flops), and the top 6,731 on chains 40 to 54 (448 or 449 flops) and 89 on chain 55. The shift simulation passed all 56 chains on the routed netlists (``make scan-top-sim``) and the partition's ten on its own (``make scan-quarter-sim``).
- Clock and timing. Over all ``clk`` flops of both levels the insertion delay is 5.703 ns at ``ss_100C_1v60`` with a skew of 0.686 ns against the limit of 0.8 ns, and 2.076 ns with 0.235 ns at ``ff_n40C_1v95`` (``make flat-timing``). Flat timing across both levels leaves +0.037 ns of setup at ``ss_100C_1v60`` and +0.041 ns of hold at ``ff_n40C_1v95``; the top's sign-off with the partition's timing views gives +0.144 and +0.045 ns. Every port group of the four copies is within the partition's budgets, the closest the vote inputs of ``u_quarter2`` with 0.137 ns to spare.
- Power. Sign-off's power check gives 155.507 mW for the block on the sustained workload at ``tt_025C_1v80``, against 157.370 mW for release 2.1, with 10.921 mW for each partition copy against 11.277 mW. The static drop of both levels added is 0.242% on VDD and 0.244% on VSS (``make targets``).

Not checked
-----------

- No router has reached the monitor. The met5 windows above were read from the DEF, and the read-back found them on the abstract too, but no chip-level router has routed over them.
- Only R0 was built and checked.
- The drop is static, at the typical corner only, with estimated SRAM power and default activity in the top level's cells. Dynamic drop and electromigration were not analysed.
- The power was not measured at the full stub rate in every event, at any corner other than ``tt_025C_1v80``, or with glitches.
- The timing models were compared with the routed top only at the stub, track and register-port pins, at zero input slew and the constraints' output load.
- Flat timing does not run the typical corner. The ``tt_025C_1v80`` clock figures come from the hand-off views alone.
- No capture mode is constrained and no test patterns were generated.
- Sign-off's DRC of the top treats the partitions and the SRAMs as black boxes and did not check metal density (sign-off log of the clean run, ``build/signoff/tsp.log``).
