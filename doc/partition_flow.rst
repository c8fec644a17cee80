Partition flow after placement
==============================

The partition ``tsp_quarter`` is taken from its placed database to a routed database, a GDS and the views that the top level reads. Each stage is a make target that reads the database of the stage before it, and a stage runs again only when its inputs change. Every stage keeps its database, its log and its reports in its own folder under ``build/quarter``.

.. list-table:: Stages
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``cts-quarter``
     - ``flow/quarter_cts.tcl``
     - clock tree, timing repair at both corners (``cts/cts.odb``)
   * - ``route-quarter``
     - ``flow/quarter_route.tcl``
     - global route, repair, antenna repair, detailed route (``route/route.odb``)
   * - ``final-quarter``
     - ``flow/quarter_final.tcl``, ``flow/quarter_routed_timing.tcl``
     - fillers, final database and DEF (``final/tsp_quarter.odb``, ``.def``, ``.v``), timing on extracted wires, SPEF per corner
   * - ``gds-quarter``
     - ``flow/gds_merge.py``
     - ``final/tsp_quarter.gds``
   * - ``views-quarter``
     - ``flow/quarter_abstract.tcl``, ``flow/quarter_timing_model.tcl``
     - ``views/tsp_quarter.lef`` and ``views/tsp_quarter_<corner>.lib``
   * - ``picture-quarter``
     - ``flow/picture.tcl``
     - ``quarter_routed.png``

``make flow-quarter`` runs every stage through the GDS and prints the summary of the routed partition. It stops with an error when a mode and corner has negative slack or a slew, capacitance or fanout violation, when global routing overflows, when the router or the antenna check leaves a violation, or when the hold cells take 2% of the cell area or more. Which tool runs each stage is listed in ``tools/README.rst``.

Timing scenes
-------------

The clock tree and routing stages time both modes, ``func`` and ``shift``, at ``ss_100C_1v60`` and ``ff_n40C_1v95`` in one session (``flow/quarter_load.tcl``), so that every repair sees setup at the slow corner and hold at the fast one in both modes. The mode constraints carry the 5% derates. Once the tree is built, the constraints are read again with ``::clock_tree_built`` set, so the port budgets count from the mean clock arrival of the partition's registers, as sign-off takes them.

The timing reports of the routed partition and the timing views are made in one session for each corner, with that corner's library alone and with wires extracted by the kit's rules for that corner (``max`` at the slow corner, ``nom`` at the typical one and ``min`` at the fast one).

Clock tree
----------

The tree is built from the clock tap in the middle of the north edge with ``clkbuf_16`` at the root and ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` below it. The 16 clock gates of the layer arrays are leaves of the tree, and the branches behind them are balanced against the registers that are clocked directly.

The skew bound of the tree builder is 0.10 ns. Sign-off allows each register on a port path 2% of the period (0.178 ns) off the mean arrival, and the ghost budgets of ``doc/partition_budgets.rst`` assume a port register up to that far off its partition's mean, so the bound keeps half of that in hand for routing.

The scan enable is held by case analysis in both modes, so the timer gives its buffer tree no slew. The repair of slew and load therefore runs once more after each timing repair with the case analysis lifted.

Repair margins
--------------

Setup repair aims at 0.05 ns and hold repair at 0.08 ns of slack. The hold margin covers the difference between the wire estimates of the flow and the extracted wires of sign-off at the fast corner. The ghost inputs carry a minimum input delay of -0.5 ns, so hold repair must add about 0.5 ns at the fast corner on each of the 32 ghost inputs. The hold cells of both stages are counted in ``route/hold_cells.txt`` and must stay under 2% of the cell area.

Routing
-------

Signal and clock nets are routed on met1 to met4 only, and the supply pins are the met4 straps. Global routing keeps the full capacity of every layer. With a cut of 0.1 on each layer some edges were already over capacity, and detailed routing takes under a minute without a cut. The global routes keep to the tracks of met3 and met4.

Antenna violations are repaired on the global routes with ``sky130_fd_sc_hd__diode_2`` and a ratio margin of 30%, and the detailed router mends what is left. A ``conb_1`` tie cell gets one site of padding on each side before every legalization, because one that abuts some cells breaks the kit's ``npc.2`` rule.

The final stage fills the rows with ``fill_1`` to ``fill_8``, joins every cell to ``VPWR`` and ``VGND``, and writes the database and the DEF before any extraction, because extraction drops the router's patches.

GDS
---

``flow/gds_merge.py`` reads the routed DEF in KLayout with the layer map of the kit's technology file and takes each cell's layout from the kit's cell GDS. The technology file names its LEF files relative to the DEF's folder, so the script passes the LEF files by full path. Without the technology LEF the layout loses its signal vias with warnings only, so the script counts the vias that the DEF places and stops when the GDS holds fewer. It also stops when a cell has no layout.

The partition's pin shapes are copied from datatype 16 to the drawing datatype 20 of their metal, because the top level's wires can otherwise stop short of them. The same script serves the top level, with the SRAM and partition GDS files added to ``gds_files`` and ``copy_pins`` left out.

Views
-----

The LEF abstract blocks met1 to met4 over the partition apart from the pins, and it carries the antenna values of the input pins. Each Liberty view is written in its own session from the functional constraints without ``set_driving_cell``, derates, uncertainty, case analysis and false paths, because the driver of the clock port would otherwise count in every arc. A session with several corners loaded would give every view the slow corner's clock-to-output, which hides hold misses at the top level.

Results
-------

The figures below come from ``make flow-quarter`` and from ``signoff run signoff/tsp_quarter.toml --only timing,layout``, on the netlist of 20,865 cells with ``PHI0_BINS`` = 16.

.. list-table:: Routed partition
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup WNS, ``func``, ``ss_100C_1v60`` (ns)
     - 0.372
     - 0.494
   * - Hold WNS, ``func``, ``ff_n40C_1v95`` (ns)
     - 0.089
     - 0.085
   * - Hold WNS, ``shift``, ``ff_n40C_1v95`` (ns)
     - 0.116
     - 0.108
   * - TNS, setup and hold, both modes (ns)
     - 0
     - 0
   * - Insertion delay, ``ss_100C_1v60`` (ns)
     - 2.50 to 2.60
     - mean 2.44
   * - Insertion delay, ``ff_n40C_1v95`` (ns)
     - 0.88 to 0.93
     - mean 0.87
   * - Skew, late arrivals, ``ss_100C_1v60`` and ``ff_n40C_1v95`` (ns)
     - 0.095 and 0.044
     - 0.104
   * - Spread of the 16 gated branches' means, ``ss_100C_1v60`` (ns)
     - 0.043
     -
   * - Port registers off the mean, worst corner (ns)
     -
     - 0.052
   * - Clock slew at ``tt_025C_1v80`` (ps)
     -
     - 120
   * - Global route overflow (gcell edges)
     - 0
     -
   * - Router violations
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Slew, capacitance and fanout violations
     - 0
     - 0
   * - Utilization, with taps and diodes (%)
     - 70.9
     - 70.9
   * - Cell area (um2)
     - 212,772
     - 212,954
   * - Hold cells
     - 128 cells, 883 um2, 0.42%
     -

Sign-off reports the insertion delay as the mean arrival of the registers, and the flow reports the range of the late arrivals. The timing reports of the flow are in ``build/quarter/final`` (``<mode>_<corner>.summary``, ``.setup.rpt``, ``.hold.rpt``, ``clock_<corner>.rpt``), and ``build/quarter/runtimes.txt`` keeps the time of each stage.
