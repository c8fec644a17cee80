Margins by path class
=====================

The worst setup and hold slack of each class of path at the signed-off layouts, from the flat timing runs (``make flat-timing`` and ``make flat-timing-quarter``, ``scripts/flat_timing.tcl``) on the final netlists with extracted parasitics. Each run has one corner loaded, and the classes are written to ``build/checks/flat_timing/<mode>_<corner>.classes`` (top with its four partitions) and ``build/checks/flat_timing/quarter/<mode>_<corner>.classes`` (partition alone, with its own constraints). The layouts are those of the clean ``make signoff`` run in ``runs/signoff_clean.rst``. Slacks are in ns, setup at ``ss_100C_1v60`` and hold at ``ff_n40C_1v95`` unless the table gives both corners. "none" means that the constraints leave the class no such check (a crossing or a reset with a false hold path).

Classes marked SRAM start or end at an SRAM, whose only timing view is typical (``TT_1p8V_25C``) with the 10% derates of the constraints, so those slacks are estimates.

Top with its partitions, functional mode
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
     - Worst setup path
   * - All paths
     - 0.354
     - 0.495
     - 2.833
     - 0.104
     - ``u_readout.slot_2[0]`` to ``u_readout.match_3[14]``
   * - Readout, inside
     - 0.354
     - 0.650
     - 5.936
     - 0.134
     - ``u_readout.slot_2[0]`` to ``u_readout.match_3[14]``
   * - Stub inputs
     - 0.385
     - 0.624
     - 3.522
     - 0.104
     - ``stub_valid[7]`` to ``u_input.stub_q[234]``
   * - Partitions, inside
     - 0.524
     - 0.565
     - 6.040
     - 0.118
     - ``u_quarter1/u_priority.pending[113]`` to ``cand_mask[6]``
   * - Configuration bus into and out of the partitions
     - 0.771
     - 2.049
     - 5.971
     - 0.613
     - ``u_config.access_address[0]`` to ``u_quarter2/u_shift_table.read_field[5]``
   * - Track outputs
     - 0.959
     - 0.690
     - 3.047
     - 0.211
     - ``u_record.trk_data[42]`` to ``trk_data[42]``
   * - SRAM writes and addresses (SRAM)
     - 0.959
     - 0.495
     - 6.029
     - 0.148
     - ``u_input.slot[0]`` to ``u_road_map0.u_macro/csb0``
   * - Road-map reads (SRAM)
     - 0.978
     - 5.347
     - 2.833
     - 4.962
     - ``u_road_map1.u_macro/dout1[6]`` to ``g_pair[1].u_vote.vote_offsets[6]``
   * - Vote broadcast
     - 1.484
     - 1.253
     - 6.135
     - 0.443
     - ``u_input.slot[0]`` to ``u_quarter2/vote_q[128]``
   * - Hit-buffer reads (SRAM)
     - 1.619
     - 5.540
     - 3.083
     - 4.977
     - ``u_hit_buffer0.u_macro/dout1[10]`` to ``u_readout.stub_2[10]``
   * - Candidates out of the partitions
     - 1.907
     - 1.429
     - 6.485
     - 0.392
     - ``u_quarter0/u_priority.cand_valid`` to ``u_merge.entry[31]``
   * - Ghost paths between neighbours
     - 2.663
     - 3.214
     - 6.689
     - 1.016
     - ``u_quarter2/u_triplet.ghost_b_out[8]`` to ``u_quarter1/u_ghost.ghost_b_q[8]``
   * - Register port to main clock (bounded crossing)
     - 5.339
     - none
     - 7.757
     - none
     - ``u_reg_port.request_address[0]`` to ``u_config.access_address[0]``
   * - Main clock to register port (bounded crossing)
     - 6.988
     - none
     - 8.303
     - none
     - ``u_reset_sync.capture[1]`` to ``u_reg_port.u_reset_state_sync.stage[0]``
   * - Resets (bounded)
     - 6.903
     - none
     - 8.170
     - none
     - ``rst_n`` to ``u_reset_sync.capture[1]``
   * - Register port inputs
     - 19.696
     - 0.582
     - 25.061
     - 0.129
     - ``reg_req`` to ``u_reg_port.request``
   * - Register port outputs
     - 24.483
     - 1.565
     - 26.665
     - 0.504
     - ``u_reg_port.reg_rdata[6]`` to ``reg_rdata[6]``

Top with its partitions, shift mode
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
   * - All paths (the shift paths between the chains' flops are among them)
     - 5.339
     - 0.334
     - 7.757
     - 0.082
   * - Scan inputs
     - 24.251
     - 0.437
     - 27.729
     - 0.082
   * - Scan outputs
     - 25.074
     - 0.334
     - 28.180
     - 0.085
   * - Ghost paths between neighbours
     - 33.753
     - 3.214
     - 37.779
     - 1.016

Partition alone, with its port budgets
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
   * - All paths, functional
     - 0.279
     - 0.429
     - 1.997
     - 0.080
   * - ``quarter_id`` inputs
     - 0.279
     - 1.145
     - 5.809
     - 0.325
   * - Ghost inputs
     - 0.441
     - 1.453
     - 2.942
     - 0.104
   * - Registers, inside
     - 0.524
     - 0.565
     - 6.040
     - 0.118
   * - Vote inputs
     - 0.530
     - 0.429
     - 1.997
     - 0.080
   * - Configuration inputs
     - 0.871
     - 1.094
     - 3.485
     - 0.320
   * - Ghost outputs
     - 1.008
     - 0.727
     - 3.082
     - 0.229
   * - Candidate outputs
     - 1.127
     - 0.674
     - 2.847
     - 0.226
   * - Configuration read data
     - 2.836
     - 0.703
     - 4.060
     - 0.190
   * - Scan inputs, shift
     - 28.015
     - 0.661
     - 29.140
     - 0.208
   * - Scan outputs, shift
     - 28.325
     - 0.620
     - 29.281
     - 0.166

What limits each class
----------------------

The paths below were read in ``build/checks/flat_timing/func_ss_100C_1v60.class_paths.rpt``, which holds the worst path of every class in full.

- Readout, inside (0.354 ns). ``slot_2[0]`` selects each track's window centre and half-width for the pair, with a fanout of 9 to 11 after buffering, and the window comparison of ``covers()`` follows as a chain of 25 gates into ``match_3``. The logic takes 7.8 ns at ``ss_100C_1v60``. The next fix would be to register the selected window one cycle earlier, since it depends only on the slot and the bank. That is an RTL change, which the freeze allows only with a failing report, and this path meets its target.
- Stub inputs (0.385 ns). The path from ``stub_valid[7]`` carries a 1.20 ns delay cell (``dlygate4sd3_1``) that hold repair inserted for the minimum input delay of 0 at ``ff_n40C_1v95``, and the capturing register's clock, taken early with the on-chip variation derate, arrives 0.47 ns before the mean arrival that the input delay counts from. The next fix would be a smaller delay cell on the hold side, or a later clock for the input registers.
- Partitions, inside (0.524 ns). The priority encoder's path from ``pending`` to ``cand_mask`` is 24 gates with fanouts up to 17. It is the partition's own margin, which the partition's sign-off also gives (``quarter_id`` into ``bin_count`` is lower there, 0.279 ns, because the partition alone cannot know that the top ties ``quarter_id``).
- Configuration bus (0.771 ns). ``u_config.access_address`` to quarter 2's shift table crosses from the corridor to the block's north-east quarter. The top's share of this path is over its budget (``doc/partition_budgets.rst``, Budgets at the final layout), and the partition's inside margin pays for it.
- SRAM writes (0.959 ns, estimate). The road maps' chip select is decoded from ``u_input.slot`` through an ``or4_1`` and an ``or4_4`` that take 2.4 ns together. The next fix would be an ECO that upsizes that ``or4_1``.
- Track outputs (0.959 ns). ``trk_data`` leaves a register of ``u_record`` with 4.5 ns of the cycle outside.
- Road-map and hit-buffer reads (0.978 and 1.619 ns, estimates). Both start at the SRAM's typical clock-to-output with its 10% derate, so their real slack at ``ss_100C_1v60`` is unknown until a slow view of the SRAMs exists.
- Vote broadcast (1.484 ns). The votes cross the die through buffers to the partitions, and the partition's input carries a 0.96 ns hold delay cell (``clkdlybuf4s50_1``).
- Candidates (1.907 ns) and ghost paths (2.663 ns) have the most setup margin among the paths between partitions and the top.

Hold is smallest at ``ff_n40C_1v95`` on the stub inputs (0.104 ns) and the partitions' own paths between neighbouring registers (0.118 ns), and in shift mode on the scan inputs (0.082 ns), all of which have a minimum input delay of 0 or a short path. Ghost hold is over 1 ns, because the H-tree gives the four partitions' taps within 1 ps (``runs/excerpts/htree.txt``).

Crossings and resets are bounded by a maximum delay of one ``clk`` period and have no hold check, for the reasons given in ``constraints/tsp_func.sdc``. The register port's own inputs and outputs have 22 ns of budget outside and much margin.

What was not run
----------------

The typical corner was not run by flat timing; sign-off runs it with the partitions' views. Classes at the typical corner are therefore not listed.
