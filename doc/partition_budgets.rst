Partition budgets
=================

The partition ``tsp_quarter`` is hardened alone, so each of its ports gets a budget: the part of the 8.91 ns cycle that the top level may spend outside the partition. The budgets are the input and output delays of ``constraints/tsp_quarter_func.sdc``. They count from the mean clock arrival at the partition's registers, and every path also loses the setup uncertainty of 0.27 ns, which leaves 8.64 ns to share between the two levels.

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

In ``shift`` both clocks run at 40 ns, and every port has a budget of 10 ns each way and a minimum of 0, which ``constraints/tsp_quarter_shift.sdc`` gives. ``scan_en`` is held at 1 and ``rst_n`` at 1.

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

The flat timing runs (``make flat-timing``, ``scripts/flat_timing.tcl``) measure what the routed top gives each partition's ports and write it beside each budget in ``build/checks/flat_timing/func_<corner>.budgets``. An input's figure is its arrival at the partition's pin, and an output's is the time that the top's path from the pin needs, found from the required time at the pin. Both count from the mean of the early and late clock arrival at that copy's registers, as the budgets do. The figures below are those of the clean run in ``runs/signoff_clean.rst``, for ``u_quarter0`` to ``u_quarter3`` in that order. The maximum is taken at ``ss_100C_1v60`` and the minimum at ``ff_n40C_1v95``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, max (ns)
     - Top, max at ss (ns)
     - Budget, min (ns)
     - Top, min at ff (ns)
     - Verdict
   * - ``vote_data``, ``vote_start`` (in)
     - 6.0
     - 3.67, 5.01, 5.69, 4.61
     - 0.0
     - 0.23, 0.38, 0.54, 0.40
     - within
   * - ``rst_n`` (in)
     - 4.0
     - 1.47, 2.77, 2.77, 1.47
     - 0.0
     - 0.29, 0.69, 0.68, 0.26
     - within
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` (in)
     - 4.0
     - 3.48, 4.07, 4.43, 3.78
     - 0.0
     - 0.40, 0.74, 0.75, 0.41
     - over in ``u_quarter1`` and ``u_quarter2``
   * - ``cfg_rdata`` (out)
     - 4.0
     - 3.46, 5.45, 5.30, 4.58
     - 0.0
     - 0.33, 0.40, 0.48, 0.35
     - over in ``u_quarter1`` to ``u_quarter3``
   * - ``cand_valid``, ``cand_data`` (out)
     - 5.0
     - 5.33, 4.69, 3.82, 4.39
     - 0.0
     - 0.12, 0.24, 0.17, 0.10
     - over in ``u_quarter0``
   * - ``ghost_a_out``, ``ghost_b_out`` (out)
     - 4.6
     - 3.31, 3.37, 3.37, 3.31
     - 0.0
     - 0.79 in each
     - within
   * - ``ghost_a_in``, ``ghost_b_in`` (in)
     - 4.6
     - 3.15, 3.39, 3.39, 3.15
     - -0.5
     - 0.25, 0.23, 0.23, 0.25
     - within
   * - ``quarter_id`` (in), ``scan_in``, ``scan_out``
     - 0.5, 4.0, 4.0
     - not timed
     - 0.0
     - not timed
     - tied at the top, and false paths in ``func``

Every minimum is met with room, and the ghost inputs arrive 0.73 ns or more after the -0.5 ns that the partition was closed against. Three maxima are exceeded. The configuration bus runs up to 3 mm between ``u_config`` and the partitions in the north and east of the block, and the candidates of ``u_quarter0`` reach ``u_merge`` in the south band. In both cases the capturing register's clock, taken early with the on-chip variation derate, arrives about 0.5 ns before the partition's mean, and the top's share of the path pays for that too.

The paths still meet timing, because the partition's inside has more margin than the excess. At ``ss_100C_1v60`` the partition alone leaves 0.871 ns on the configuration inputs, 2.836 ns on ``cfg_rdata`` and 1.127 ns on the candidates (``runs/margins.rst``), against excesses of 0.43, 1.45 and 0.33 ns. The top's sign-off times the partitions by their own timing views and flat timing times them by their netlists, and both pass, so the excess is not a timing miss. It means that the partition's sign-off alone no longer covers these ports. The fix is to raise the three budgets to 4.6, 5.8 and 5.6 ns and close the partition against them. That was run once: the partition closed at +0.322 ns setup and +0.077 ns hold, but the top, placed anew around the new timing views, left one global-route edge over capacity at the column gap's north mouth, so this release keeps the budgets above.
