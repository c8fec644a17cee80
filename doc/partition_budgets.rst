Partition budgets
=================

The partition ``tsp_quarter`` is hardened alone, so each of its ports gets a budget: the part of the 8.91 ns cycle that the top level may spend outside the partition. The budgets of release 1.0 are the input and output delays of ``constraints/tsp_quarter_func.sdc``, which the partition's flow reads, and this section and the next derive them. Release 1.2 raises three of them (section Release 1.2 split). They count from the mean clock arrival at the partition's registers, and every path also loses the setup uncertainty of 0.27 ns, which leaves 8.64 ns to share between the two levels.

Assumptions
-----------

The outside of each path is estimated from the floorplan of the specification's first estimate and from the figures below. The figures marked as estimates must be replaced by the top level's measured wires once it is placed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Register clock to output, slow corner
     - 0.65 ns
     - placed partition (``sdfxtp`` with a light load)
   * - Register setup, slow corner
     - 0.5 ns
     - placed partition (0.37 to 0.52 ns)
   * - Repeated wire on met3 to met5, slow corner
     - 0.7 ns/mm
     - estimate
   * - Late derate on the outside path
     - 5%
     - the specification's on-chip variation
   * - Clock skew between a top register and a partition register
     - 0.8 ns
     - the specification's skew limit over all main-clock flops
   * - Skew between the registers of two neighbor quarters
     - 0.46 ns
     - the specification's 0.15 ns between tap arrivals, a port register up to 0.18 ns (2% of the period) off its partition's mean, and 5% OCV on about 1.3 ns of unshared clock path at the fast corner (estimate)

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside path
     - Outside estimate (ns)
     - Budget, max (ns)
     - Budget, min (ns)
     - Left inside (ns)
   * - ``vote_data``, ``vote_start`` (in)
     - vote register, 2.5 mm of repeated wire to the farthest quarter
     - 3.3
     - 6.0
     - 0.0
     - 2.64
   * - ``rst_n`` (in)
     - reset register of the top beside the partition, 1 mm
     - 2.2
     - 4.0
     - 0.0
     - 4.64
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` (in)
     - configuration register in the south-west corner, 3 mm to quarter 2
     - 3.7
     - 4.0
     - 0.0
     - 4.64
   * - ``cfg_rdata`` (out)
     - 3 mm back to the configuration register, and its setup
     - 3.5
     - 4.0
     - 0.0
     - 4.64
   * - ``quarter_id`` (in)
     - tie cell of the top
     - 0.1
     - 0.5
     - 0.0
     - 8.14
   * - ``cand_valid``, ``cand_data`` (out)
     - 1.3 mm to the capture register of the merge in the south band, and its setup
     - 2.3
     - 5.0
     - 0.0
     - 3.64
   * - ``ghost_a_out``, ``ghost_b_out`` (out)
     - 50 um channel, then the neighbor's own budget
     - see below
     - 4.6
     - 0.0
     - 4.04
   * - ``ghost_a_in``, ``ghost_b_in`` (in)
     - neighbor's register and output path, then the 50 um channel
     - see below
     - 4.6
     - -0.5
     - 4.04
   * - ``scan_in``, ``scan_out``
     - not timed in ``func``, because the scan flops load and show them only while ``scan_en`` is 1
     - none
     - 4.0
     - 0.0
     - false path

The votes get the largest share, because the vote path from the road map to the partition's input register is a single cycle of repeated wire, and inside the partition the register sits behind one port buffer. The inside figure of ``cfg_*`` covers the shift table's address decode, which takes about 4.0 ns with the register's setup in the placed partition. ``quarter_id`` is tied at the top, so it arrives at once, and its 0.5 ns leaves room for the static logic that it feeds.

All ports are driven by ``sky130_fd_sc_hd__buf_4`` and loaded with 20 fF, as at the top level. The top level must place a repeater near each partition pin that drives a long wire, because the partition's output buffers are sized for that load.

Ghost exchange
--------------

A ghost bit leaves a register of one quarter and is captured by a register of its neighbor in the next cycle. The path is the sender's inside (at most 8.64 - 4.6 = 4.04 ns), the channel (about 0.04 ns) and the receiver's inside (at most 4.04 ns), 8.12 ns in all. That fits within 8.64 - 0.46 = 8.18 ns, the cycle less the skew between two quarters.

For hold, the receiver's register can see its clock up to 0.46 ns later than the sender's. No minimum delay of the sender is counted, so the receiver takes a minimum input delay of -0.5 ns and must delay every ghost input by that much at the fast corner. In the placed partition, with ideal clocks and no hold repair, the 32 ghost inputs miss hold at ``ff_n40C_1v95`` by up to 0.46 ns. Hold repair after the clock tree must add this delay at the ghost inputs, and nowhere else does the placed partition miss hold.

Shift mode
----------

In ``shift`` both clocks run at 40 ns, and every port has a budget of 10 ns each way and a minimum of 0, which ``constraints/tsp_quarter_shift.sdc`` gives. ``rst_n`` is held at 1, and ``scan_en`` is timed with that budget like the other inputs.

Placed slack by port group
--------------------------

The worst slack of each group in the placed partition, with ideal clocks and placement parasitics, shows how much of its inside share each group uses.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, ``ss_100C_1v60`` (ns)
     - Hold, ``ss_100C_1v60`` (ns)
     - Hold, ``ff_n40C_1v95`` (ns)
   * - ``vote_*``
     - 1.60
     - 0.27
     - 0.04
   * - ``rst_n``
     - 0.89
     - 0.68
     - 0.17
   * - ``cfg_*`` in
     - 0.63
     - 1.46
     - 0.47
   * - ``quarter_id``
     - 0.77
     - 1.15
     - 0.36
   * - ``ghost_*_in``
     - 3.11
     - -0.23
     - -0.46
   * - ``cfg_rdata``
     - 3.15
     - 0.79
     - 0.23
   * - ``cand_*``
     - 1.86
     - 0.85
     - 0.25
   * - ``ghost_*_out``
     - 1.68
     - 0.89
     - 0.27

These figures rest on placement parasitics and ideal clocks, so they are estimates until the partition is routed and its tree is built.

Budgets at the final layout
---------------------------

The flat timing runs (``make flat-timing``, ``scripts/flat_timing.tcl``) measure what the routed top gives each copy's port groups and write it to ``build/checks/flat_timing/func_<corner>.port_figures``, with the worst path behind each figure in ``func_<corner>.port_paths.rpt``. An input's figure is its arrival at the partition's pin, and an output's is the time that the top's path from the pin needs, found from the required time at the pin. Both count from the mean of the early and late clock arrival at that copy's registers, as the budgets do.

The budget check (``scripts/budget_check.py``) then compares each group's maximum at ``ss_100C_1v60`` with its max budget and its minimum at ``ff_n40C_1v95`` with its min budget, and fails ``make flat-timing`` when a group is over. The budget file is a setting, ``BUDGET_SDC``, which defaults to release 1.2's ``constraints/tsp_quarter_budgets.sdc``. At release 1.2, ``make flat-timing-eco`` ran the same check on release 1.1's top, and ``make budget-check-old`` and ``make budget-check-old-eco`` had to see the check fail with release 1.0's budgets on the figures of each top. Those targets served the released tops and are run from commit ``820951b``. From release 2.0, ``make flat-timing`` runs the check on release 2.0's top at both corners.

With release 1.0's budgets, six port groups are over on the tops of both releases: the candidates of ``u_quarter0``, the configuration inputs of ``u_quarter1`` and ``u_quarter2``, and ``cfg_rdata`` of ``u_quarter1`` to ``u_quarter3``. Every path still met timing, because the partition's inside had more margin than the excess. A first attempt raised the three budgets to 4.6, 5.8 and 5.6 ns and closed the partition against them. The partition closed, but the top, placed anew around the new timing views, left one global-route edge over capacity, so that attempt was not taken (``runs/closure_findings.rst``, Partition budgets against the routed top). The causes of each group are in ``runs/partition_budgets.rst``.

Release 1.2 split
-----------------

Release 1.2 derives the three budgets anew and keeps both released layouts. The partition's layout stays release 1.0's, and the tops stay those of releases 1.0 and 1.1, so the new split must fit what both already have. For each group, the budget may go no lower than the worst figure of the four copies on either top, and no higher than the budget at which the released partition's own slack on that group falls to zero. The new budget is put in the middle of that window, rounded to the nearest 0.05 ns, so that the top and the partition each keep about half of it for later ECOs.

The window comes from the floorplan's distances through the measured paths. The configuration bus runs 1.5 to 2.3 mm from ``u_config`` in the south-west corner to the copies in the north and east, through a tree of ten or more buffers, so the top's share reaches 4.45 ns. ``cfg_rdata`` returns over 0.3 to 2.1 mm to an OR of the four copies' words in front of ``u_config``, and a hold delay cell of about 1.2 ns sits at each capture register's input. The candidates of ``u_quarter0`` go only 0.64 mm, but they pass the merge's entry-select logic and a hold delay cell of 1.19 ns.

The minimum budgets and the other groups stay as they are. Every minimum at the fast corner is at least 0.094 ns above its min budget on both tops, and every other maximum at the slow corner is within its budget, the votes of ``u_quarter2`` closest with 0.249 ns left.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget 1.0, max / min (ns)
     - Budget 1.2, max / min (ns)
     - Top max at ss, 1.0 / 1.1 (ns)
     - Top min at ff, 1.0 / 1.1 (ns)
     - Partition slack at the 1.2 budget, setup at ss / hold at ff (ns)
     - Margin left, top / partition (ns)
   * - ``vote_data``, ``vote_start`` (in)
     - 6.0 / 0.0
     - 6.0 / 0.0
     - 5.687 / 5.751
     - 0.231 / 0.240
     - 0.530 / 0.080
     - 0.249 / 0.530
   * - ``rst_n`` (in)
     - 4.0 / 0.0
     - 4.0 / 0.0
     - 2.769 / 2.786
     - 0.264 / 0.269
     - 0.541 / 0.156
     - 1.214 / 0.541
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` (in)
     - 4.0 / 0.0
     - 4.65 / 0.0
     - 4.434 / 4.453
     - 0.395 / 0.400
     - 0.221 / 0.320
     - 0.197 / 0.221
   * - ``cfg_rdata`` (out)
     - 4.0 / 0.0
     - 6.15 / 0.0
     - 5.452 / 5.434
     - 0.331 / 0.323
     - 0.686 / 0.190
     - 0.698 / 0.686
   * - ``cand_valid``, ``cand_data`` (out)
     - 5.0 / 0.0
     - 5.75 / 0.0
     - 5.332 / 5.317
     - 0.100 / 0.094
     - 0.377 / 0.226
     - 0.418 / 0.377
   * - ``ghost_a_out``, ``ghost_b_out`` (out)
     - 4.6 / 0.0
     - 4.6 / 0.0
     - 3.368 / 3.367
     - 0.791 / 0.791
     - 1.008 / 0.229
     - 1.232 / 1.008
   * - ``ghost_a_in``, ``ghost_b_in`` (in)
     - 4.6 / -0.5
     - 4.6 / -0.5
     - 3.388 / 3.388
     - 0.228 / 0.228
     - 0.441 / 0.104
     - 1.212 / 0.441
   * - ``quarter_id`` (in), ``scan_in``, ``scan_out``
     - 0.5, 4.0, 4.0 / 0.0
     - as in 1.0
     - not timed
     - not timed
     - 0.279 / 0.325 (``quarter_id``)
     - tied at the top, and false paths in ``func``

The top's figures are the worst of the four copies, from the budget checks of the clean run in ``runs/signoff_clean.rst``, Release 1.2. Each copy's figures at both corners are listed in ``runs/partition_budgets.rst``, Figures of every group. The partition's slack is its worst on each group in ``make flat-timing-quarter``, which times release 1.0's partition database against ``constraints/tsp_quarter_budgets.sdc`` in the same run (``func_<corner>.port_slack``). The top's margin is the budget less the worse top's figure, and the partition's margin is its setup slack at the slow corner. The windows were 4.453 to 4.871 ns for the configuration inputs, 5.452 to 6.836 ns for ``cfg_rdata`` and 5.332 to 6.127 ns for the candidates, from the partition's slack of 0.871, 2.836 and 1.127 ns at release 1.0's budgets. Those three come from ``make flat-timing-quarter`` on release 1.0's constraints in the clean run of release 1.0 (``runs/margins.rst``, Partition alone, with its port budgets), and the clean run of release 1.1 gave the same.

The partition's own sign-off against these budgets is ``signoff/tsp_quarter_budgets.toml``, which reads the partition database that make builds and ``constraints/tsp_quarter_budgets.sdc`` and restates the budgets, driver and load. On release 1.0's partition its setup slack was +0.247 ns, against +0.442 ns at release 1.0's budgets, with hold unchanged at +0.086 ns. Release 2.2's partition, laid out with these budgets in its flow, has +0.485 ns setup against them, +0.543 ns at release 1.0's budgets, and +0.074 ns hold. Its ``sdc`` check fails when the configuration names release 1.0's constraints, since their budgets are below those it restates.

A later change to the partition must meet these budgets in its own sign-off. From release 2.2, which lays the partition out again, its flow and timing views read ``constraints/tsp_quarter_budgets.sdc``. ``constraints/tsp_quarter_func.sdc`` keeps release 1.0's budgets for ``signoff/tsp_quarter.toml``.
