Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. A second reading of the plan and the requirements gave four more cases (S1 to S4). Each row gives the failing case, its severity, the fix in this design, and the test or run that covers it. Bench runs are named by their plusargs (``tb/tsp_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A track with stubs on layers 1, 3, 5 and 7 in slot 27 matches all four at the last compare, but only one word slot is left, so three are lost from a record that holds 7 of 28 words. The slot-27 compare had half a cycle after the falling-edge read.
     - high
     - The readback registers the read data beside each hit buffer and compares one cycle later. A match that cannot leave by +46 is dropped and sets ``truncated`` on the last word. A stub that matches several tracks is sent once with a track mask. S1 below then removes the loss of this case.
     - ``test=review``: full slots 26 and 27 on all pairs matching one track, and a two-track event with matching stubs in slots 22 to 27, against the model
   * - R2
     - The next event registers its tracks while the readback of the current one still runs, so slots 22 to 27 are compared with a mix of both events' windows.
     - medium
     - The windows of the five tracks are loaded at +17 into a bank chosen by the event's parity and held until the event's last compare. The merge output feeds only the track headers.
     - ``test=review``: back-to-back events with different tracks and matches in slots 22 to 27
   * - R3
     - In scan shift a 0 in a reset synchronizer's stage asserts the synchronized reset and clears every flop behind it, so chains lose their patterns.
     - high
     - Only the synchronizer flops have an asynchronous reset. All other logic resets synchronously, and the synchronizer's output is held inactive while ``scan_en`` is 1.
     - scan shift simulation through every chain of the routed top with its four partitions (found in the first full pass, not run yet)
   * - R4
     - A register write to a road-map word meets the lookup of the same word on the other port. The macro guarantees neither word, so a vote can carry arbitrary offsets.
     - medium
     - The write is held for one cycle when its address equals the pair's valid lookup address. The next lookup is of the other layer. The interface document gives the outcome (the lookup reads the old word).
     - ``test=regs``: write sweep over the cycle of a lookup of the same word, then read back
   * - R5
     - The clk side has raised its acknowledge when ``rst_n`` asserts, and the reg_clk side completes the read with cleared data. An asynchronous clear of the road maps' port-0 drivers inside their setup window writes an unknown word.
     - medium
     - Synchronous reset everywhere but the synchronizers, each domain's reset state passed to the other, no acknowledge from a clk side in reset, and an error ending for a transfer that meets either reset.
     - ``test=resets``: each reset alone in each cycle of a register transfer, at the minimum length, and an access in the first cycle after each reset ends
   * - R6
     - Road map 3's port 0 faces the die's north edge, where no region was planned, and the read-address pins are not in the channels.
     - medium
     - A north write strip of 80 um above road map 3, a local register stage at each port 0, and the read-address register at each channel's east end, reaching the macro through a 40 um gap.
     - the routed top, its layout picture and the congestion reports of the global route (``runs/tsp_routing.rst``, Review findings in the layout)
   * - R7
     - The clock trunk's path north is blocked by the east hit-buffer stack, and met5 cannot carry a northbound trunk.
     - medium
     - The clk pin sits in a lane between the keep-out and the east stack, and the trunk runs north on met4 in that lane, jogs east in the south band and goes up the vertical channel.
     - the routed top's tap report at ss and ff and flat timing (taps within 1 ps), and the floorplan check on the final DEF (nothing in the keep-out), ``runs/tsp_routing.rst``
   * - R8
     - Eight chains of 450 flops per partition overflow at ``PHI0_BINS`` = 20.
     - low
     - Ten chains per partition, and 56 scan ports at the top.
     - the floorplan and scan check in CI (chain lengths)
   * - R9
     - 133 stub pins of pairs 0 and 1 do not fit the 120 um mouth of channel A.
     - low
     - Stub pins are spread along the west edge over the height of their pair's two road maps.
     - the floorplan and scan check in CI (pin sides) and the routed top's global route (``runs/tsp_routing.rst``)
   * - R10
     - ``scan_out`` has no budget in ``func``.
     - low
     - The ``func`` constraints give ``scan_out`` a delay and a false path, with the reason that the pins are observed only in scan shift.
     - sign-off checks ``constrained`` and ``exceptions`` in ``func``
   * - S1
     - One track has its four even-layer stubs in slot 26 and its odd-layer stubs in slot 27. With slot k compared at +18+k, six of the eight are dropped from an almost empty record.
     - high
     - The readback reads only the slots that hold a stub, found from the valid masks, so the j-th occupied slot is compared at +18+j. The eight stubs leave at +25 to +32. What can still be lost is stated in the interface document ("Record").
     - ``test=review``: the case as stated
   * - S2
     - A road-map write is moving into the port-0 registers when ``rst_n`` falls just before a clock edge. The synchronizer's output changes at an arbitrary point in the cycle, and the address and write-enable registers see the reset on different edges, so word 0 is overwritten.
     - high
     - Each reset synchronizer is followed by two flops without reset, and all other logic resets from the last one, so the assertion reaches the logic at a clock edge. The minimum reset length (150 ns) includes these cycles.
     - ``test=resets``, phases 5 and 6: each reset in each ``clk`` cycle of a road-map write, then a read of word 0 of that road map, which must be unchanged
   * - S3
     - A triplet shift of -2 at column 0 needs column -2, which a partition of P+2 columns does not store, so a real road at a quarter boundary is not confirmed.
     - medium
     - The largest shift is 2. The seed layers store columns -2 to P+1, and the register port limits every stored shift to -2 to +2.
     - ``test=random``: tracks at every internal boundary with shifts of -2 and +2
   * - S4
     - A write reaches the road map, then ``rst_n`` ends the transfer with an error, although the word has changed. The plan's ports had no error signal.
     - medium
     - ``reg_error`` is added, valid with ``reg_ack``. An error on a write means that the write may or may not have taken effect and must be repeated.
     - ``test=resets``: a reset in each cycle of a write transfer

Review of the changes
---------------------

The changes S1 to S4 were read by a reviewer who had no part in them, with only the requirements and the two design documents. The findings and their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The clk side has finished a read when ``rst_n`` falls. Its synchronous reset clears the held read data before the reg_clk side has seen the reset state, so the host gets ``reg_rdata`` = 0 with ``reg_error`` low, or a mixture of bits.
     - medium
     - The held read data and error bit have no reset. The interface states that an access cut by ``rst_n`` ends either normally with correct data or with an error.
     - ``test=resets``, phase 5: ``rst_n`` in each ``clk`` cycle of a transfer
   * - C2
     - ``reg_ack`` stays high for most of a 150 ns ``reg_rst_n`` pulse, because the reset reaches the logic through the retiming flops, while the interface said the outputs are 0 while the reset lasts.
     - low
     - The interface gives the outputs as 0 within 3 ``reg_clk`` cycles of the reset.
     - ``test=resets``
   * - C3
     - After ``reg_rst_n`` the arming rule depends on whether the ``reg_req`` sample flop is reset. With a reset it arms on the reset value and serves a request that was held through the reset.
     - medium
     - The port takes ``reg_req`` from the pin and arms only after it has seen ``reg_req`` low. The interface gives the first sample that the port acts on (end of cycle 4 after the release) and the outcome for each cycle. The document first said cycle 3, for a sample flop that the RTL does not have, and the bench's sweep found the difference.
     - ``test=resets``, phases 3 and 9: an access in the first cycle after each reset ends, and a request in each of cycles 1 to 6 after each reset's release
   * - C4
     - A strobe in the first cycle after ``rst_n`` rises is ignored, because the logic is still in reset, while the interface said that the first strobe after the reset starts the first event.
     - medium
     - The interface states that strobes up to cycle 3 after the release are ignored and that the first strobe in cycle 4 or later starts the first event. The input register's strobe and valid bits reset synchronously, which makes this exact.
     - ``test=irregular``, phase 3: strobes and stubs through cycle 3 after the release; ``test=resets``, phase 8: a strobe in each of cycles 1 to 6 after ``rst_n``
   * - C5
     - The note on dropped stubs counted the cycles from a stub's earliest cycle, which can lie before +25, so a correct record with idle cycles before +25 contradicted it.
     - low
     - The note counts from the later of +25 and the earliest cycle.
     - ``test=random``: truncated records with few tracks

Review of the release 1.1 ECO plan
----------------------------------

The plan of the release 1.1 ECO was reviewed in the same way before the change was made. Its first version added a layer mask. The faults found in that version (E1 and E2) replaced the mask by the layer counters, and a second reading checked the counters. Bench runs of the patched bench are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A mask that only the top level applies stops track finding for most of its values. With layer 0 masked, no road can be confirmed, because the triplet confirmation needs a hit on each seed layer, and every record is empty although layers 1 to 7 are clean. With two layers masked, at most six layers remain against the majority of 7, so only a single layer of 3 to 7 could be masked.
     - high (first version)
     - The mask is dropped, because a useful one needs the partitions, which the ECO leaves as they are. Release 1.1 counts the stubs of each layer instead, which the top level can do alone and which shows a noisy or dead layer.
     - not applicable to the counters (the mask was dropped)
   * - E2
     - A copy of the mask loaded in slot 0 changes at the edge that ends slot 0. The even layers of slot 0 then use the old mask and the later slots the new one, and the first event after a reset is unmasked in either case.
     - high (first version)
     - None needed for the counters. Their ordering rule is stated at the ports instead of at an internal cycle (E7).
     - not applicable to the counters (the mask was dropped)
   * - E3
     - The met5 obstruction of the LEF is made from the block's own met5 shapes. The incremental route can move nearby wires, the clock trunks on met4 and met5 among them, so a chip that routes met5 by the LEF of release 1.0 can short to a moved wire, which only the chip's DRC and LVS would show.
     - high
     - The ECO keeps met5 and via4 exactly as they are, and the LEF written from the ECO database must equal the LEF of release 1.0.
     - the ECO's sign-off ``frozen`` check (met5 and via4 kept) and the LEF comparison in the views' read-back (``make views-check-eco``)
   * - E4
     - The road maps' chip selects are macro inputs driven by the same logic as the changed registers. A copy of the changed registers' fan-in cones alone leaves them on the old logic, so equivalence fails at the macros. The new read mux also replaces gates that a sweep then removes, and every removed cell counts against the frozen placement.
     - high
     - The change is inserted as new cells in front of the changed D pins, and every cell that is removed is listed as an exception with its reason.
     - the ECO's sign-off checks ``equiv``, ``rtl`` and ``frozen``
   * - E5
     - The bench of release 1.0 checks a fixed list of unmapped addresses that holds 0xF10. Counters at 0xF10 read without ``reg_error`` there, and that bench cannot run unchanged.
     - high
     - The counters are at 0xF20 to 0xF27, outside the list, and the patched reference model filters the bench's random unmapped addresses.
     - the ECO's bench check, which runs every test of release 1.0
   * - E6
     - The read mux and the response register sit at the keep-out's north-west corner, 0.8 to 1.45 mm from the accept points in channels A and B. Counters at the accept points would send 256 bits to the mux, and the 128 of layers 0 to 3 would join about 180 wires on about 200 tracks in the column gap, where met5 is frozen.
     - high
     - Only eight registered accept bits cross, and the counters sit beside the response register.
     - the ECO's global route and the flat timing of the ECO database
   * - E7
     - The rule for a read during traffic named the cycle in which the clk side takes the read data. That cycle cannot be seen at the ports and moves with the phase of the clocks, and one allowed implementation broke it.
     - medium
     - The rule is stated at the ports. Every stub presented before ``reg_req`` rises is counted, none presented after ``reg_ack`` rises is counted, and the order is free in between. The specification derives it from the steps of an access.
     - ``test=counters``: reads during traffic against both bounds
   * - E8
     - Release 1.1 was said to behave exactly as release 1.0, but 0xF20 to 0xF27 ended with ``reg_error`` in release 1.0. The chains that take the new flip-flops are also longer, so scan patterns of release 1.0 no longer fit.
     - low
     - The interface document and the integration notes state both differences.
     - the interface document (sections Register map and Scan), the integration notes, and the scan shift simulation of the ECO database

Review of the release 1.2 plan
------------------------------

The plan of release 1.2 closes the partition's port budgets that the routed top exceeds while both released layouts stay as they are. It was reviewed in the same way, against the budget documents, constraints, flat timing figures and sign-off configurations, before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The candidates of ``u_quarter0`` take 5.332 ns against a budget of 5.0 ns on release 1.0's top. A new top ECO brought under the old budget leaves the tops of releases 1.0 and 1.1 at 5.332 ns, so a budget check on them, which CI runs on release 1.0's top, fails on every landing.
     - high
     - Both tops stay as released. Each group over budget is closed by a new split of the cycle that both tops and the released partition meet. A top ECO is not part of this release.
     - the budget check of ``make flat-timing`` and ``make flat-timing-eco`` on the tops of both releases, which fails with the budgets of release 1.0 (``make budget-check-old``, ``make budget-check-old-eco``)
   * - B2
     - A top ECO that moves the capture registers of ``u_merge`` toward ``u_quarter0`` fails the placement and clock-tree keeps and a goal of no moved cell.
     - medium
     - Not applicable, since the top is not changed (B1).
     - not applicable
   * - B3
     - A configuration that signs off the partition database that make builds, with its frozen start at that same file, passes whatever the layout is, yet would be cited as proof that release 1.0's layout is unchanged.
     - high
     - The DEF and GDS that make builds are compared with digests of a build of release 1.0's commit, with the dates left out. The comparison fails on a copy with one cell moved.
     - ``make layout-digest``, ``make layout-digest-eco`` and ``make layout-digest-bad`` in ``make signoff``, and the first and last of them in CI
   * - B4
     - The budgets are the delays of the partition's functional constraints, which its synthesis and views hash, so editing them lays the partition out again. New budgets in another file are not checked if the new sign-off configuration names the old constraints, since the locked partition limits hold no port budgets.
     - high
     - The release 1.2 budgets stand in ``constraints/tsp_quarter_budgets.sdc``, which no flow of release 1.0 or 1.1 reads. ``signoff/tsp_quarter_budgets.toml`` names it and restates the budgets, driver and load at the release 1.2 values, and the budget comparison takes the file as a setting.
     - the new configuration's ``sdc`` and ``slack`` checks, whose ``sdc`` check was seen once to fail on the old constraints (``runs/partition_budgets.rst``, Release 1.2's budgets), and the budget check on both tops
   * - B5
     - Sign-off reports the worst slack per mode and corner, not per port group, and the per-group figures of ``make flat-timing-quarter`` came from the old constraints, so a table of the partition's slack per group would be filled by subtraction.
     - medium
     - ``make flat-timing-quarter`` times the partition against the budget setting and writes the worst slack of each port group.
     - ``make flat-timing-quarter`` on ``constraints/tsp_quarter_budgets.sdc``, recorded in ``runs/partition_budgets.rst``

Review of the release 2.0 plan
------------------------------

The plan of release 2.0 brings the layer counters into the RTL, gates the clocks of the top's SRAM ports and idle register groups to reach at most 178.4 mW on the sign-off workload, and lays the top out anew in release 1.0's footprint (``doc/power.rst``). It was reviewed in the same way, against the power record, the specification, the floorplan, the budgets, the RTL of ``u_config``, the SRAM wrappers, the readout and the hit store, the constraints, the SRAM models and the SRAM Liberty, before the gates were written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A port clocked only in its access cycles stops with the chip select, write enable and address of its last access latched. After a road-map write through port 0, every lookup of that word on port 1 meets the macro model's collision rule and reads X, and a hit buffer whose last write of one event is read back in the next does the same.
     - high
     - Each SRAM port is clocked for its accesses, for one more cycle after them with chip select high, and while the reset is active, so that the macro latches an idle state before its clock stops (``doc/specification.rst``, Clock gating (release 2.0)). Road-map port 0 runs while an access is pending.
     - the locked bench (``test=review``, ``test=regs``, ``test=workload``) on the RTL and, in sign-off's gate simulation, on both netlists; ``make gating-sim``, whose check 1 finds no port stopped with an access latched, and ``make gating-sim-bad``, where that check fails on ports without the cycle after
   * - P2
     - ``access_address`` and ``shift_wdata`` launch the configuration bus and load only on register accesses. Gated, their clock would come late by the gate's delay (0.22 to 0.58 ns at ``ss_100C_1v60``), against 0.197 ns left to the budget of the configuration inputs at release 1.1's top, and the same offset would add to the skew.
     - high
     - The bus's launch registers (``access_address``, ``shift_wdata``, ``cfg_write``) stay on the free clock. The top's tree takes each gate's own delay and tree as the gate's insertion delay, so gated sinks arrive with the free registers (``doc/floorplan.rst``, Clock tree).
     - the budget check of ``make flat-timing`` on release 2.0's top at both corners, the insertion-delay and skew targets of ``make targets``, flat timing and sign-off's timing
   * - P3
     - A gate on every register of ``u_config`` that opens on register writes freezes ``events``, the layer counters, ``status``, the read registers and the handshake, so the record headers keep the first event number and the register port stalls.
     - high
     - Only the window table, the access data and the road-map load registers of ``u_config`` are gated. The counters, ``status``, ``events``, the read registers, the synchronizers and the handshake stay on the free clock.
     - the locked bench (``test=workload``, ``test=regs``, ``test=counters``), the wrap bench (``make wrap-sim``), and the split by module in ``runs/power_gating.rst``

Review of the release 2.1 plan
------------------------------

The plan of release 2.1 puts spare cells into the top's base for metal-only fixes and brings the routed skew back down, and a later release, now 2.3, then adds a register by a metal-only ECO on a routed top with spares. It was reviewed in the same way, against the requirements, the plan, the interface and floorplan documents, the input stage and ``u_config`` RTL, the place, scan and tie scripts and the routing records, before the spares were placed. Finding S4 concerns release 2.3's bench. These items are S1 to S3 of this review, not those of the first review above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spares created after the first global placement come after the stitch, so no spare flop is on a chain. The timing-driven placement that follows moves every cell that is not fixed, and the tie step follows each tie net through buffers and inverters and removes them. The top then passes every target with its spare buffers and inverters gone, and the loss shows only when a metal-only fix needs one.
     - high
     - The place stage creates every island before the first global placement and fixes it (``flow/spares.tcl``): flops with ``CLK`` on ``clk``, ``SCE`` on ``scan_en`` and ``D`` tied, so the stitch takes them into the chains, and gates with their inputs tied and outputs open, kept from repair and sizing. The tie step skips the islands' own tie cells.
     - ``make spares-check`` on release 2.1's routed top (counts by type and island against ``flow/spare_plan.txt``, places, ties, chains), and ``make spares-check-bad``, where it fails on a copy over which the tie step ran.; both run in ``make signoff`` and CI
   * - S2
     - The 15 ``clk`` chains hold 6,675 flops, so the 450-flop limit leaves room for at most 75 spare flops, one or two per island. Release 2.3 needs 8 flops beside the response register, and each long wire must end at a strong buffer for the antenna rule (a 1 mm met3 hop into a nand2_1 input has a ratio of about 6,465, against a limit of 2,609 to 4,026 with a driver's diffusion). With 75 spares every chain is exactly 450, and the stitch, which cuts only between whole synchronizer units, can come out at 451.
     - high
     - Two islands around the response register hold 6 flops, 3 buf_8 and 3 buf_16 each, every island of channels A and B holds 2 buf_8 and 2 buf_16, and the top has 56 spare flops in all (``doc/floorplan.rst``, Spare cells).
     - ``make spares-check`` (counts by type and island, at least 10 flops and 10 strong buffers in the response islands, at least 4 strong buffers in each channel island, at most 70 flops) and the chain lengths of ``make targets``
   * - S3
     - Nothing holds met5, so a metal-only fix can change the LEF, and "only the touched nets" cannot be checked. With met5 held, release 2.3's eight wires need met2 to met4 tracks where channel A meets the column gap, where release 2.0's layout had 2 free tracks between channel A and the response register.
     - medium
     - The top's routing keeps a met3 band along channel A and a met2 strip, clear of cells, up the column gap from channel A to 90 um past the write channel, and gives the tracks back before the final database (``flow/tsp_reserve.tcl``). The met5 part of the finding is release 2.3's sign-off configuration.
     - ``make tracks-check`` on release 2.1's routed top (at least 16 free tracks in every window of the path), and ``make tracks-check-bad``, where it fails on a copy with the gap blocked.; both run in ``make signoff`` and CI, and release 2.1's top has 21 free tracks at the narrowest window
   * - S4
     - A clear acts in the ``clk`` cycle in which the write reaches the ``clk`` side, which the ports cannot see and which moves with the phase of the two clocks. A clear-wins design that meets a misplaced stub in that cycle reads 0, exactly as the set-wins design does for a stub one cycle earlier, so a test of "set and clear in one cycle" written from the interface document cannot fail.
     - low
     - The rule of ``PARITY_ERRORS`` (release 2.3) is stated at the ports: a misplaced stub presented before the clearing write's ``reg_req`` rises is cleared, one presented after its ``reg_ack`` rises leaves its bit set, and in between the order is free (``doc/interface.rst``, Accesses that meet the pipeline). "Set wins" stays in the specification as the design's choice.
     - the patched bench's ``test=parity`` (``make parity-sim``), which presents misplaced stubs in every cycle from 4 before to 46 after the clearing write's ``reg_req`` and checks both bounds, and which fails on release 2.1's RTL (``make parity-sim-bad``)
