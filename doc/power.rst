Power plan of release 2.0
=========================

Release 2.0 cuts the block's power on the sign-off workload by clock gating in the top level's RTL. The target is at most 178.4 mW, 15% below release 1.1's 209.895 mW, on the workload and window that the sign-off uses (``test=workload``, ``traffic_start_ns`` to ``traffic_end_ns``, at ``tt_025C_1v80``). The workload, the window, the 6 mW that the limits add to each SRAM and the function stay as they are. The gated groups and the cycles in which each must be clocked are in the specification (``doc/specification.rst``, section Clock gating (release 2.0)).

Where the power goes
--------------------

The split of release 1.1 is in ``runs/power_gating.rst`` (section Release 1.1 before gating). Of the 209.9 mW, 93.1 mW are outside the reach of the top's RTL: the 48 mW that the limits add to the eight SRAMs, and the 45.1 mW of the four partitions. The top's own cells draw 116.8 mW, and 91.1 mW of that follow the clock alone:

.. list-table::
   :header-rows: 1

   * - Share
     - mW
     - What sets it
   * - SRAM clock pins
     - 42.2
     - both ports of all eight macros clocked in every cycle; the Liberty charges the same energy per edge whether a port is selected or not
   * - Register clock pins
     - 29.8
     - 6,748 registers at about 19.9 fJ per clock edge
   * - Clock tree of ``clk``
     - 19.1
     - leaf buffers 12.3 mW, upper levels 5.0 mW, H-tree and root 0.8 mW, the release 1.1 ECO's leaves 0.9 mW
   * - Repair and repeater buffers
     - 19.6
     - data paths, mostly the long wires of the vote broadcast, the configuration bus and the readout
   * - Other logic
     - 4.5
     - synthesized logic
   * - Hold cells
     - 0.1
     - hold repair

The SRAM ports are selected far less often than they are clocked. Port 0 of the road maps is idle during traffic, port 1 and the hit buffers' write ports are selected in about 41% of the cycles, and the hit buffers' read ports in 56%. Most of the top's registers hold between events: the window table changes only on register writes, the readout's window banks load once per track and event, and the hit store's valid masks load only in their own event slot.

Changes
-------

Each change below is a clock gate of the library (``sky130_fd_sc_hd__sdlclkp_2``) with its test enable on ``scan_en``. The estimate is the share that the change stops, taken from the split of release 1.1, less the gate's own clock pin. The register estimates count about 4.5 uW per register for its clock pin and 1.8 uW for its share of the leaf buffers (12.3 mW over about 6,700 sinks).

.. list-table::
   :header-rows: 1

   * - Change
     - Share attacked (mW)
     - Estimated saving (mW)
     - Cost
   * - Gate each SRAM port, clocked for its accesses, the cycle after and the reset (16 gates)
     - 42.2
     - 26
     - 16 gates and 16 registers; the cycle after (finding P1); the tree balances each gated clock pin
   * - Gate the window table on its writes (1 gate, 1,280 registers)
     - 8.1
     - 8
     - the gate's tree spans the table, which is spread over the readout
   * - Gate the readout's window banks per bank and track (10 gates, 1,760 registers)
     - 11.1
     - 11
     - the banks' enable muxes go, about 1,760 cells fewer
   * - Gate the stub-word queue on a send or an arriving match (1 gate, 968 registers)
     - 6.1
     - 4
     - entries past the fill keep their old words, which no output reads
   * - Gate the hit store's write registers per pair and its valid masks per event slot (8 gates, 604 registers)
     - 3.8
     - 2.7
     - none beyond the gates
   * - Gate u_config's access data and road-map load registers (5 gates, 201 registers)
     - 1.3
     - 1.2
     - the address register stays free, since it launches the configuration bus (finding P2)
   * - Total
     - 72.6
     - 53
     - 41 gates; the top's tree balances every gated branch against the free registers

The estimate reaches about 157 mW, 21 mW below the target. It rests on the typical-only SRAM Liberty, which charges the clock pin and not the access, and on a simulation without glitches. The routed top of release 2.0 measured 156.788 mW (``runs/power_gating.rst``, Release 2.0 after gating): the SRAM ports saved 26.2 mW as estimated, and the registers and the clock tree together 25.5 mW against the 27 mW estimated for the register groups.

Every gate costs timing in the same way. Its clock pin arrives ahead of the sinks that it feeds by its own delay and tree, so its enable path has that much less time. The enables are registers or short decodes of registers, and the road-map port 0 gate runs on ``map_pending``, a register, rather than on ``map_enable``, which waits for a compare with the lookup address. The top's tree balances each gate's sinks against the free registers (``doc/floorplan.rst``, section Clock tree), so paths between gated and free registers keep release 1.1's margins. Test costs nothing: shift mode opens every gate, and the 16 registers of the cycle after join the top's chains.

Not changed
-----------

* ``u_config``'s layer counters, ``status``, ``events``, read registers, synchronizers and handshake change outside register writes (finding P3), and ``access_address``, ``shift_wdata`` and ``cfg_write`` launch the configuration bus, which had 0.197 ns left to its budget at release 1.1's top (finding P2). They stay on the free clock.
* The stub and slot registers of the readout's compare stages (about 270 registers, 1.7 mW) load with their own valid bits, which are set in about half of the cycles. Gated, they would save under 1 mW, which the plan leaves for later.
* The clock tree's structure. The root's delay cells and the H-tree draw 0.8 mW, and the tree shrinks by itself with the gated sinks.
* Hold cells (0.1 mW) and repeaters. The repeaters carry data over distances that the floorplan sets, and fewer of them would cost timing.
* The partition. Its own run gives 11.277 mW a copy, and its largest register groups are the vote input register (176 registers, 1.0 mW), the priority encoder (193, 0.86 mW) and the shift table (81, 0.36 mW). The vote register and the priority encoder load in every cycle of an event's vote and search, and the shift table, the one group that holds between register writes, draws under 0.5 mW with its leaf share. No share reaches 1 mW a copy, so the partition keeps release 1.0's layout.
