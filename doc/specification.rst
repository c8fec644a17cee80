Sector processor specification
==============================

The sector processor finds track candidates for one phi sector of the outer tracker in one of its ten time slices. It is a hard macro of the trigger ASIC in sky130 (``sky130_fd_sc_hd``), clocked by ``clk`` at 112.224 MHz (8.91 ns), which is 14/5 of the 40.08 MHz bunch clock. An event comes every tenth crossing, so it lasts exactly 28 cycles, and the block takes a new event every 28 cycles without pause.

What is seen at the ports and registers is in the interface document (``doc/interface.rst``), which also defines the function exactly. This document gives the structure that implements it, the timing of each step, and the sizes and margins that follow.

Structure
---------

The design has two levels. The top level ``tsp`` holds the stub input stage, four road maps, four hit buffers, the vote broadcast, the readout, the register port, the reset synchronizers and the clock tree. The partition ``tsp_quarter`` finds roads in one quarter of the sector's phi0 range. It is hardened once and placed four times, as ``u_quarter0`` to ``u_quarter3``.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Level
     - Function
   * - ``tsp``
     - top
     - ports, instances, output register
   * - ``tsp_input``
     - top
     - input register, event counter, strobe and parity checks, coarse bin, accept bits of the layer counters (release 1.1), parity check of each layer (release 2.3)
   * - ``tsp_vote``
     - top
     - road-map lookup on port 1 and vote register, for one pair
   * - ``tsp_hit_store``
     - top
     - hit-buffer writes and valid masks
   * - ``tsp_merge``
     - top
     - candidate capture and streaming merge to five tracks
   * - ``tsp_readout``
     - top
     - windows, hit-buffer readback, window compare, stub-word queue
   * - ``tsp_record``
     - top
     - record formatter on ``trk_data`` and ``trk_valid``
   * - ``tsp_config``
     - top
     - clk side of the register port: decode, road-map port 0, window table, ``cfg_`` bus, status, layer counters (release 1.1), parity errors (release 2.3)
   * - ``tsp_reg_port``
     - top
     - reg_clk side of the register port and its handshake crossing
   * - ``tsp_quarter``
     - partition
     - vote input, bit arrays, majority, triplet, ghost removal, priority encoder, shift table
   * - ``sram_512x32``, ``sram_256x32``
     - wrappers
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` and ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``clock_gate``
     - wrapper
     - ``sky130_fd_sc_hd__sdlclkp`` with its test enable on ``scan_en``
   * - ``reset_sync``
     - wrapper
     - reset synchronizer with two retiming stages
   * - ``bit_sync``
     - wrapper
     - two-flop synchronizer of a level

Sizing
------

The parameter ``PHI0_BINS`` (P) is the number of coarse phi0 bins per quarter, accepted from 8 to 20. This release is built with P = 16, set in ``rtl/tsp_pkg.sv``. The cell counts that decided the value are in ``runs/trial_synthesis.rst``.

The sizes of the signed-off layouts are below, from the final stage's ``layout.txt`` of each level and from the sign-off reports of the clean run in ``runs/signoff_clean.rst``. Placed standard cells are counted without tap cells, antenna diodes and fillers. The flow places no decap cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (each copy)
     - Top
     - Four partitions and the top
   * - Cells after synthesis (sign-off's ``logic_cells``)
     - 20,830
     - 25,953
     - 109,273
   * - Placed standard cells
     - 24,044
     - 43,556
     - 139,732
   * - Tap cells, antenna diodes
     - 4,070, 56
     - 33,264, 1,022
     - 49,544, 1,246
   * - Standard-cell area (um2)
     - 211,975.8
     - 452,116.1
     - 1,300,019.3
   * - Utilization
     - 70.6% of the core, taps and diodes included
     - 19.2% of the core outside the macros, taps and diodes included
     - 22.2% of the die's 5,856,400 um2, standard-cell area alone

The requirements estimated about 102,000 placed cells. The layouts place 139,732, or 37% more. Synthesis gives 109,273 cells, and buffering, the clock trees, hold repair, tie cells and the port buffers add the rest.

These figures are those of release 1.0. Release 1.1 adds cells to the top level by an ECO on the layout of release 1.0 and leaves the partitions as they are. The cells that the ECO adds are counted in ``runs/eco_layer_counters.rst``. Release 2.0 lays the top out anew with the layer counters and the clock gates; its top level holds fewer cells than release 1.0's, because the gated register groups lost their load muxes (``README.rst``, Targets and results).

Pipeline
--------

Cycles are counted as in the interface document: +n is n cycles after slot 27 of the event at the pins. A register "at +n" holds its value during cycle +n. For slot k the same steps come 27-k cycles earlier.

.. list-table::
   :header-rows: 1

   * - Step
     - Module
     - Register at
   * - Input register, event counter, parity check
     - ``tsp_input``
     - +1
   * - Road-map address latched in the macro, data after the falling edge; coarse bin registered
     - ``tsp_vote``
     - +2
   * - Vote register
     - ``tsp_vote``
     - +3
   * - Vote wires, repeated, to all four partitions
     - ``tsp``
     - +4 (partition input register)
   * - OR into the filling array
     - ``tsp_quarter``
     - +5
   * - Majority, 7 of 8 layers with one-bin tolerance
     - ``tsp_quarter``
     - +6
   * - Triplet confirmation, ghost output register
     - ``tsp_quarter``
     - +7
   * - Ghost input register at the neighbor
     - ``tsp_quarter``
     - +8
   * - Ghost removal and first priority-encoder stage
     - ``tsp_quarter``
     - +9
   * - Candidates 1 to 5 on ``cand_valid`` and ``cand_data``, one a cycle
     - ``tsp_quarter``
     - +10 to +14
   * - Candidate capture
     - ``tsp_merge``
     - +11 to +15
   * - Streaming merge, tracks 0 to 4
     - ``tsp_merge``
     - +12 to +16
   * - Readback of the j-th occupied slot, address latched in the four hit buffers
     - ``tsp_readout``
     - +16+j
   * - Windows of track t loaded into the bank of the event's parity
     - ``tsp_readout``
     - +13+t
   * - Read data registered beside each hit buffer
     - ``tsp_readout``
     - +17+j
   * - Window compare, 4 stubs against 5 tracks
     - ``tsp_readout``
     - +18+j
   * - Record words on ``trk_data``
     - ``tsp_record``
     - +19 to +46

The first track header therefore leaves at +20 against the limit of 22, and the last word at +46 against 56. The vote path from the road map to the partition input register is a single cycle of repeated wire. A register added anywhere before the merge moves the header and must be paid for inside this table.

Top level
---------

Input stage
~~~~~~~~~~~

``tsp_input`` registers ``stub_data``, ``stub_valid`` and ``stub_strobe`` at +1 (for slot 27). It holds the event counter (slot 0 to 27), the running flag, the event slot (0 to 3, one step per event), and the event's flags. A stub is accepted when the block is running and ``L mod 2`` equals the slot's parity. The strobe and valid bits of the input register reset synchronously, while its data bits have no reset. The first strobe that can start an event is therefore the one at the pins in cycle 4 after ``rst_n`` rises. The coarse bin ``floor(phi * 4P / 4096)`` is a multiplication by a constant and is registered at +2 beside the road-map lookup.

Road maps and votes
~~~~~~~~~~~~~~~~~~~

Each pair p has its own ``tsp_vote`` and road map ``u_road_map<p>`` (``sram_512x32``). Port 1 reads ``{L[0], module, bend}`` of the pair's accepted stub every cycle. The macro latches the address at the rising edge and gives the data after the falling edge, so the read data has about half a cycle to the vote register. The vote register holds, at bits ``[44p+43:44p]`` of ``vote_data``: valid [43], layer [42:40], coarse bin [39:32] and the eight offsets [31:0]. ``vote_start`` marks the votes of slot 0. Both go unchanged to the four partitions.

Port 0 of each road map serves the register port, through a local register stage beside the macro. A write whose address equals the pair's port-1 address in the same cycle, while that lookup is valid, is held for one cycle. The next lookup of the pair is of the other layer, so the held write cannot meet a lookup again.

Hit buffers
~~~~~~~~~~~

Each accepted stub of pair p is written on port 0 of ``u_hit_buffer<p>`` (``sram_256x32``) at ``{event slot, slot}`` (2 and 6 bits), through a register stage beside the macro. A valid mask of 28 bits for each pair and event slot is kept in flip-flops and cleared when the event slot is taken again. Four event slots rotate and at most three events are live at once, so the writes and the readback never use the same address.

Merge
~~~~~

``tsp_merge`` captures the five candidates of each quarter in the cycles +11 to +15. In each of the cycles +12 to +16 it takes the head of the four lists with the lowest key ``(b, g)`` and advances that list. A head is always captured before it is needed, because after k steps no list has given more than k candidates. It gives ``candidate_overflow`` from the quarters' ``more`` bits and from a sixth valid candidate.

Readout
~~~~~~~

The readout takes the union of the event's four valid masks and reads the occupied slots in increasing order, one a cycle, on port 1 of all four hit buffers, with the first address latched at +16. The window of track t (a centre of 14 bits and a half width of 8 bits for each layer) is loaded at +13+t, as the merge gives the track, into one of two banks chosen by the event's parity, because the next event loads its own windows while this one is still compared. The centre needs 14 bits because ``phi_ref`` plus the largest offset reaches 6142. The four stubs of a slot are compared with the five tracks in one cycle. An event without a track reads nothing back. Matches enter a queue in slot and pair order. The queue sends one word a cycle from +25 and drops what it cannot send by +46.

Record
~~~~~~

``tsp_record`` drives the output register. It sends the event header at +19, the track headers from +20, and the queue's words from +25 to +46. ``trk_data`` is 0 when ``trk_valid`` is low.

Partition
---------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - clock tap
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, registered at the top
   * - ``quarter_id``
     - 2
     - in
     - static, the quarter's number
   * - ``vote_data``
     - 176
     - in
     - four votes, at +4 in the input register
   * - ``vote_start``
     - 1
     - in
     - with the votes of slot 0
   * - ``cfg_write``
     - 1
     - in
     - write strobe of the shift table
   * - ``cfg_addr``
     - 5
     - in
     - ``{quarter, Pt bin}``
   * - ``cfg_wdata``
     - 32
     - in
     - write data
   * - ``cfg_rdata``
     - 32
     - out
     - registered read data of ``cfg_addr``, 0 when its quarter is not ``quarter_id``
   * - ``cand_valid``
     - 1
     - out
     - a candidate in this cycle
   * - ``cand_data``
     - 17
     - out
     - ``more`` [16], layer mask [15:8], Pt bin [7:5], column [4:0]; 0 when ``cand_valid`` is low
   * - ``ghost_a_in``, ``ghost_a_out``
     - 16 each
     - in, out
     - confirmed roads to and from the vertical neighbor
   * - ``ghost_b_in``, ``ghost_b_out``
     - 16 each
     - in, out
     - confirmed roads to and from the horizontal neighbor
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 10, 10
     - in, in, out
     - scan, stitched by the flow

Bit arrays
~~~~~~~~~~

Each partition keeps two arrays. Layers 0 to 2 have P+4 columns (-2 to P+1) and layers 3 to 7 have P+2 columns (-1 to P), each of 8 Pt bins. The array that fills is swapped at every ``vote_start``, and it is written instead of ORed in its first cycle, which clears it. The full array is read by the majority and the triplet steps and is not written again until the next swap. One clock gate per layer and array enables a layer's flip-flops only in the cycles in which it takes a vote or is cleared.

The two extra columns of the seed layers let the triplet finder apply a shift of up to 2 at a column next to a boundary. The largest shift is therefore 2, and the register port limits every stored shift to -2 to +2.

Ghost exchange
~~~~~~~~~~~~~~

Each partition sends its confirmed roads of the two columns next to each boundary and receives its neighbors'. Bits [7:0] carry the column next to the boundary and bits [15:8] the one after it, by Pt bin. Group A faces the vertical neighbor and group B the horizontal one. With the copies placed as in the floorplan, the lower neighbor (in phi) is on group A for odd quarters and on group B for even quarters. The top ties ``ghost_b_in`` of quarters 0 and 3 to 0, because they face the sector's edges there.

The triplet registers, the ghost outputs among them, load once per event, at the end of +6, the first cycle in which the majority's roads of the closed array stand, and hold until the next event. Ghost removal at +8 therefore sees the partition's own columns and its neighbors' copies of their edge columns from the same cycle, so every partition takes each shift-table entry as it stands in +6, and no run of roads across a boundary is judged with two values of one entry.

.. list-table::
   :header-rows: 1

   * - Quarter
     - Placement
     - Group A faces
     - Group B faces
   * - 0
     - R0, south-west
     - quarter 1 (upper)
     - sector edge
   * - 1
     - MX, north-west
     - quarter 0 (lower)
     - quarter 2 (upper)
   * - 2
     - R180, north-east
     - quarter 3 (upper)
     - quarter 1 (lower)
   * - 3
     - MY, south-east
     - quarter 2 (lower)
     - sector edge

Priority encoder
~~~~~~~~~~~~~~~~

The kept roads form a vector of 8P bits ranked by ``b * P + c``. The encoder sends the lowest five set bits, one a cycle, with the road's layer mask. ``more`` is set on every candidate of an event with more than five kept roads in the quarter.

Register port and crossings
---------------------------

``tsp_reg_port`` samples ``reg_req`` on ``reg_clk``. When it is armed and idle, it copies ``reg_write``, ``reg_addr`` and ``reg_wdata`` into held registers and raises an internal request level. ``tsp_config`` takes that level through a ``bit_sync``, makes the access, holds the read data and the error bit, and raises an acknowledge level. ``tsp_reg_port`` takes that back through a ``bit_sync`` and drives ``reg_ack``, ``reg_rdata`` and ``reg_error``. An access takes four clk cycles after the request level is seen: the act, the road-map read, the read data taken, and the acknowledge. The window-table and shift-table read data pass a register on the way, because the window table's read mux is spread over the readout. The address is held from the start of the access, so those registers hold the addressed word by the last step. Both levels return to 0 in the same way, so each side changes its held data only while the other does not sample it. The held read data and error bit have no reset. A read that the clk side has finished when ``rst_n`` falls is therefore still taken correctly, although the reset clears the acknowledge level before the reg_clk side has seen the reset. ``tsp_reg_port`` takes ``reg_req`` straight from the pin, which saves a cycle of every access. Its logic leaves reset at the end of cycle 4 after ``reg_rst_n`` rises, so a request that is high then is seen at once and refused.

Each side also passes its own reset state to the other through a ``bit_sync``. The state is taken from the last asynchronously cleared stage of the side's ``reset_sync``, which clears as soon as the reset asserts, so the other side learns of the reset before the logic behind it is cleared. While the clk side is in reset, ``tsp_reg_port`` ends a transfer in progress, or a new one, with an error. After its own reset, ``tsp_reg_port`` is armed only once it has seen ``reg_req`` low.

Layer counters
--------------

Release 1.1 adds the eight read-only counters ``LAYER_STUBS`` (interface document, section Register map). Release 1.1 brought them into the signed-off top-level layout of release 1.0 by an ECO, from a patch of the frozen RTL. From release 2.0 they are part of the RTL, and the top is laid out with them. They add 265 flip-flops and about 1,400 gates, all in the ``clk`` domain, so they make no new crossing. Their flip-flops are scan flip-flops on the top's ``clk`` chains.

``tsp_input`` registers one accept bit for each layer L, reset by ``rst_n``::

    layer_accept[L] <= in_event & valid_q[L] & (odd_slot == L[0])

This is the condition under which ``pair_valid`` takes the stub of layer L, so the bits mark exactly the stubs that the event's stub count includes and that are written to a hit buffer. ``tsp`` carries the eight wires to ``tsp_config``. There the eight 32-bit counters ``layer_stubs`` sit beside the response register, and each adds its layer's accept bit in every cycle. They wrap, no write reaches them, and only ``rst_n`` clears them. Because only the accept bits travel from the input stage to the register port, the counters stay local to the read mux.

A stub at the pins in cycle n is in ``valid_q`` at n+1, in its accept bit at n+2 and in its counter at n+3.

The decode sets ``is_stubs`` for 0xF20 to 0xF27 (``access_address[11:3]`` equal to 9'b1111_0010_0) and includes it in ``mapped``. ``read_stubs`` is registered in the decode step, like the other read selects. In the last step the selected counter, ``layer_stubs[access_address[2:0]]``, is ORed into the word that the response register takes. Every other source is zero when ``read_stubs`` is set. ``read_zero`` still clears the word of a write, so a write to a counter changes nothing and ends without error.

The ordering rule of the interface document (section Accesses that meet the pipeline) follows from the steps of an access. ``tsp_reg_port`` raises the request level at a ``reg_clk`` edge at which it samples ``reg_req`` high, so never before ``reg_req`` rises. If the level rises in ``clk`` cycle c, the ``bit_sync`` shows it to ``tsp_config`` at c+2 at the earliest, the state goes from IDLE to BUSY at c+3, and the four steps (0 to 3) take the cycles c+3 to c+6. The response register takes the counter as it stands in step 3, the acknowledge step, which then holds at least every stub at the pins up to cycle c+3. Every stub presented before ``reg_req`` rose is therefore included. The acknowledge level rises at the same edge at which the response is taken, and ``reg_ack`` rises only after that level has passed the ``bit_sync`` on ``reg_clk``. The response register does not change until the last step of the next access, so a stub presented after ``reg_ack`` rises is not included. Between the two bounds the order depends on the phase of the clocks and is free.

Parity errors (release 2.3)
---------------------------

Release 2.3 adds the register ``PARITY_ERRORS`` at 0xF28 (interface document, section Register map). It is brought into release 2.2's routed top by a metal-only ECO, from a patch of the frozen RTL in ``eco/parity_errors/``, and is built from spare cells. It adds 8 flip-flops and about 70 gates of the spare cells' types, all in the ``clk`` domain, so it makes no new crossing.

``tsp_input`` forms the parity check of each layer, and the flag that sets ``STATUS.parity_error`` and the header's ``parity_error`` is the OR of those eight terms, so each bit is set under exactly the flag's condition::

    layer_parity_error = {8{in_event}} & valid_q & (odd_slot ? 8'h55 : 8'hAA)
    parity_error       = |layer_parity_error

``tsp`` carries the eight wires to ``tsp_config``. There the sticky bits ``parity_errors`` sit beside ``status`` and behave like it. Each bit is set by its layer's term in every cycle. The acting step (``first_step``) of a write to 0xF28 clears the bits in which ``access_wdata`` holds a 1. A set wins over a clear in the same cycle. Only ``rst_n`` resets the bits, so they keep their values through ``reg_rst_n``. A stub at the pins in cycle n is in ``valid_q`` at n+1 and in its bit at n+2, as in ``status``.

The decode sets ``is_parity`` for 0xF28 alone and includes it in ``mapped``, so the address no longer ends with an error, and ``read_zero`` still clears the word of a write. The read has no registered select, because that would take a ninth flip-flop. In the last step the bits, gated by ``is_parity`` from the held address, are ORed into the word that the response register takes, beside the layer counter. Every other source is zero at 0xF28. 0xF29 to 0xF2F stay unmapped.

The ordering rules of the interface document follow as for the layer counters. If the request level rises in ``clk`` cycle c, the acting step comes at c+3 at the earliest and the clear takes effect at its end. A misplaced stub at the pins up to cycle c+1 has set its bit by then and is cleared, and that includes every stub presented before ``reg_req`` rose. A stub whose set term falls in the acting step itself is kept, because setting wins. The acknowledge level rises in step 3, after the clear, so a stub presented after ``reg_ack`` rises sets its bit after the clear. A read takes the bits in step 3, at c+6 at the earliest, which then hold every stub at the pins up to cycle c+4. The response register does not change until the last step of the next access.

Clock gating (release 2.0)
--------------------------

Release 2.0 stops the clock of the SRAM ports and of the top's larger register groups in the cycles in which they do not load. Each gate is the library's integrated clock gate ``sky130_fd_sc_hd__sdlclkp``, instantiated through ``clock_gate`` as in the partition at drive strength 2, which the layout's repair may change. Its latch takes the enable while ``clk`` is low, so the gated edge at the end of cycle n comes only if the enable was 1 in cycle n. The test enable of every gate is ``scan_en``, so ``shift`` clocks every flip-flop and SRAM port. A gated register group has no reset and no load condition of its own: the gate's enable is its load condition. The layer counters, ``status``, ``events``, the read registers, the request and reset-state synchronizers and the handshake of ``tsp_config`` change outside register writes and stay on the free clock, as do ``access_address``, ``shift_wdata`` and ``cfg_write``, which launch the configuration bus to the partitions.

The table gives, for each gated group, the cycles in which it must be clocked. "The cycle after" is the cycle that follows a cycle with the enable set. ``rst_n`` active means the synchronized reset, ``rst_sync_n`` at the top, is 0. A gate also opens in other cycles only where the table's condition holds there, such as the first cycle of a reset.

.. list-table::
   :header-rows: 1

   * - Group
     - Gate
     - Sinks
     - Clocked in
   * - road map N, port 0
     - ``u_road_mapN.u_port0_gate``
     - ``clk0`` of the macro
     - every cycle with ``map_pending[N]`` (an access waits, also in a cycle that holds it back for a lookup), the cycle after an access, and every cycle with ``rst_n`` active
   * - road map N, port 1
     - ``u_road_mapN.u_port1_gate``
     - ``clk1`` of the macro
     - every cycle with ``lookup_enable[N]``, the cycle after, and every cycle with ``rst_n`` active
   * - hit buffer N, port 0
     - ``u_hit_bufferN.u_write_gate``
     - ``clk0`` of the macro
     - every cycle with ``lookup_done[N]``, the cycle after, and every cycle with ``rst_n`` active
   * - hit buffer N, port 1
     - ``u_hit_bufferN.u_read_gate``
     - ``clk1`` of the macro
     - every cycle with ``read_enable``, the cycle after, and every cycle with ``rst_n`` active
   * - window table
     - ``u_config.u_table_gate``
     - ``table_offset``, ``table_half`` (1,280)
     - the acting step of a write to the window table (``first_step`` of an access to ``WINDOW``, 0xA00 to 0xA3F, with the write bit set)
   * - access data
     - ``u_config.u_access_gate``
     - ``access_write``, ``access_wdata`` (33)
     - the cycle in which an access starts (``access_start``)
   * - road-map load, pair N
     - ``u_config.g_map[N].u_load_gate``
     - ``map_write``, ``map_address``, ``map_wdata`` of pair N (42)
     - the acting step of an access to road map N (``map_request[N]``)
   * - window bank b, track t
     - ``u_readout.g_bank[b].g_track[t].u_gate``
     - centres and half widths of track t in bank b (176)
     - the cycle in which the merge gives track t of an event (``window_load`` with ``window_track`` = t), when that track is valid (``new_track_valid``) and ``load_bank`` = b
   * - stub-word queue
     - ``u_readout.u_queue_gate``
     - ``queue`` (968)
     - every cycle with a send (``send``) or with a match arriving from the compare (``arriving``)
   * - hit-buffer write, pair N
     - ``u_hit_store.g_pair[N].u_gate``
     - ``write_slot``, ``write_data`` of pair N (39)
     - every cycle with ``pair_valid[N]``
   * - valid masks of event slot e
     - ``u_hit_store.g_event[e].u_gate``
     - the four masks of event slot e (112)
     - every cycle of event slot e

The gates hold 4,813 of the top's flip-flops in the RTL and all 16 SRAM clock pins.

An SRAM port latches chip select, write enable and address at every rising edge of its clock and keeps them until the next one. A port stopped right after an access would keep that access, and the macro would read every later read of the same word on the other port as a collision with a write. Each port is therefore clocked for one more cycle after its accesses, with chip select high, so that it latches an idle state before it stops. A one-cycle register beside each macro (``port0_after``, ``port1_after``, ``write_after``, ``read_after``) holds the enable of the cycle before. The ports are also clocked while ``rst_n`` is active, with chip select high, so that no state of the macro's input latches from before the reset survives it.

The stub-word queue loads its entries past the fill in every cycle of release 1.1, with zeros when no match arrives. No word is read from those entries before a send or an arriving match writes them, so the queue needs its clock only in those cycles, and the words at ``trk_data`` are unchanged.

The gates are placed beside the sinks that they feed. The top's clock tree balances each gated branch, the gate's delay included, against the registers without a gate (``doc/floorplan.rst``, section Clock tree).

Resets and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Loads
   * - ``clk``
     - 8.91 ns
     - south pin ``clk``
     - all logic but the register port, the eight SRAMs, the four partitions
   * - ``reg_clk``
     - 50 ns, asynchronous to ``clk``
     - south pin ``reg_clk``
     - ``tsp_reg_port``

``reset_sync`` takes an asynchronous reset into two flip-flops with an asynchronous clear, then through two more flip-flops without reset. All other logic resets synchronously from the last one. A reset assertion thus reaches the logic at a clock edge, two cycles after the synchronizer, and a flip-flop that samples the asynchronous transition has a full cycle to settle. These are the only flip-flops with an asynchronous reset. The output is held inactive while ``scan_en`` is 1, so a pattern shifted through the stages cannot reset the logic.

The minimum reset length of 150 ns follows from the slowest receiver. The clk side's reset state must be seen by a ``bit_sync`` on ``reg_clk`` (two 50 ns periods, with one more for the sampling phase), so ``rst_n`` must last 3 ``reg_clk`` periods. ``reg_rst_n`` clears flops that a 50 ns clock updates, through 4 stages, and must likewise be seen by the clk side, so it also needs 3 ``reg_clk`` periods.

Each partition gets a registered synchronous reset from the top. The road maps keep their contents through ``rst_n``, because their port-0 pins change only at clock edges.

Modes
~~~~~

``func`` times ``clk`` at 8.91 ns and ``reg_clk`` at 50 ns. ``shift`` holds both resets inactive, times both clocks at 40 ns (25 MHz), and times ``scan_en`` as an input of ``clk``, so the scan enables, the clock gates' test enables and the reset synchronizers' bypass meet its budget. Its paths into the ``reg_clk`` flops are bounded to 30 ns, the shift period less 10 ns that cover the ``clk`` insertion from which the budget counts. Scan chains hold at most 450 flip-flops and never mix clocks. Each partition has 10 chains and the top 16, so the top's ports are ``scan_in[55:0]`` and ``scan_out[55:0]``, and partition q owns bits 10q to 10q+9. In ``func`` nobody observes ``scan_out``, so the ``func`` constraints give it a delay and a false path with that reason.

RTL freeze
----------

The RTL is frozen from commit ``3a9471b`` on, with ``PHI0_BINS`` = 16 and this outline:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
   * - ``tsp``
     - die 2420 x 2420 um, core 2400 x 2400 um
   * - ``tsp_quarter``
     - 627.90 x 508.64 um, placed four times

An RTL change after the freeze needs a reason from a report, a review or a failing test, and its commit names that reason.

Release 2.0's RTL, with the layer counters and the clock gates, is frozen from commit ``f1a516e`` on, with the same outline. Its one change after the first gated RTL (``ddd6fcb``) moved the enable of road-map port 0's gate from ``map_enable`` to ``map_pending``, because the gate's setup failed by 0.226 ns at global route.

Release 2.2's RTL changes the partition alone, at commit ``27ba99e``: the triplet registers load once per event, at +6, because a ``SHIFT`` write during an event could lose or double a track at a quarter boundary (section Ghost exchange). The outline stays.
