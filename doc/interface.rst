Sector processor interface
==========================

The sector processor (top level ``tsp``) takes the stubs of one phi sector in one time slice, finds up to five tracks per event and sends one record per event. This document gives everything that is seen at the ports and through the register port. You can verify the block from it alone. The internals are in the specification (``doc/specification.rst``).

The block is built for one value of the parameter ``PHI0_BINS`` (written P below), the number of coarse phi0 bins per quarter. The value in this release is given in the specification, section "Sizing". The ``ID`` register returns it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - clock
     - main clock, 112.224 MHz (8.91 ns)
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - reset of the ``clk`` domain, active low
   * - ``stub_data``
     - 256
     - in
     - ``clk``
     - stub of layer L at ``[32L+31:32L]``
   * - ``stub_valid``
     - 8
     - in
     - ``clk``
     - bit L qualifies the stub of layer L
   * - ``stub_strobe``
     - 1
     - in
     - ``clk``
     - high in cycle 0 of every event
   * - ``trk_data``
     - 64
     - out
     - ``clk``
     - record word, 0 while ``trk_valid`` is low
   * - ``trk_valid``
     - 1
     - out
     - ``clk``
     - ``trk_data`` holds a word
   * - ``reg_clk``
     - 1
     - in
     - clock
     - register port clock, 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - asynchronous
     - reset of the ``reg_clk`` domain, active low
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - request, held until ``reg_ack`` rises
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 12
     - in
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high, else 0
   * - ``reg_error``
     - 1
     - out
     - ``reg_clk``
     - error status, valid while ``reg_ack`` is high, else 0
   * - ``scan_en``
     - 1
     - in
     - static in function
     - scan shift enable, held at 0 in function
   * - ``scan_in``
     - 56
     - in
     - ``clk`` or ``reg_clk``
     - scan chain inputs
   * - ``scan_out``
     - 56
     - out
     - ``clk`` or ``reg_clk``
     - scan chain outputs, not observed in function

Every input is sampled and every output is driven by a register. ``scan_en`` must be 0 in functional operation.

Event timing
------------

Time is counted in ``clk`` cycles. An event lasts exactly 28 cycles, slots 0 to 27, and ``stub_strobe`` is high in slot 0. Layer L may carry a stub only in the slots whose parity is L mod 2, so even layers use even slots and odd layers odd slots. Layers 2p and 2p+1 form pair p. A stub is presented by setting ``stub_valid[L]`` for one cycle with ``stub_data`` of that layer.

In the rest of this document, +n is the cycle that comes n cycles after slot 27 of an event.

After ``rst_n`` the block is idle and ignores all stub inputs until ``stub_strobe`` is high. That cycle is slot 0 of the first event. From then on, the block counts slots on its own: a new event starts every 28 cycles, whether or not ``stub_strobe`` is high in its slot 0. The block has no other way to change its event phase than ``rst_n``.

.. list-table:: Irregular input
   :header-rows: 1

   * - Case
     - What the block does
   * - ``stub_strobe`` high in a slot other than 0 of a running event
     - The strobe is ignored, the event goes on with its own count, and the event header of the event in which the strobe fell has the flag ``strobe_misplaced``. ``STATUS.strobe_misplaced`` is set.
   * - ``stub_strobe`` low in slot 0 of a running event
     - The event starts anyway, and its header has the flag ``strobe_missing``. ``STATUS.strobe_missing`` is set.
   * - ``stub_valid[L]`` in a slot whose parity is not L mod 2
     - The stub is dropped (no vote, not stored, not counted), and the event header has the flag ``parity_error``. ``STATUS.parity_error`` is set, and so is bit L of ``PARITY_ERRORS`` (release 2.3).
   * - Stubs or strobe while the ``clk`` domain is in reset, or idle before the first strobe
     - Ignored. No flag is set.

Stub format
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - module
     - ``[31:28]``
     - road-map address
   * - bend
     - ``[27:24]``
     - road-map address
   * - phi
     - ``[23:12]``
     - position in the sector, 4096 steps
   * - z
     - ``[11:0]``
     - carried to the output

Track finding
-------------

This section gives the function exactly. The reference model (``tb/tsp_model.sv``) computes the same.

Votes
~~~~~

The road map of pair p holds 512 words, addressed by ``{L[0], module, bend}``. Each word holds eight 4-bit two's-complement offsets, offset b at bits ``[4b+3:4b]`` for Pt bin b. The offset -8 means that the stub gives no vote in Pt bin b.

The coarse bin of a stub is ``coarse = floor(phi * 4P / 4096)``, from 0 to 4P-1. A stub votes in Pt bin b for the global phi0 bin ``g = coarse + offset_b`` when ``offset_b`` is not -8. A value of g below 0 or above 4P-1 votes nowhere.

Quarters
~~~~~~~~

Quarter q (0 to 3) owns the global bins g from qP to qP+P-1, and its column c is ``g - qP``. Each quarter stores, for each layer L and Pt bin b, the bits ``hit[L][c][b]``: 1 when at least one stub of layer L in the event voted for bin b at column c. For the layers 3 to 7 the columns -1 to P are stored. For the seed layers 0 to 2 the columns -2 to P+1 are stored. Columns outside 0 to P-1 are the neighbors' bins, taken from the same votes. For quarter 0 the columns below 0, and for quarter 3 the columns above P-1, are always 0, because no bin lies there.

Roads
~~~~~

A road is found at column c (0 to P-1) and Pt bin b when at least 7 of the 8 layers have a hit within one column of c::

    near[L][c][b] = hit[L][c-1][b] | hit[L][c][b] | hit[L][c+1][b]
    road[c][b]    = (sum over L of near[L][c][b]) >= 7

The layer mask of the road is ``near[0..7][c][b]``, with layer L at bit L.

Triplet confirmation
~~~~~~~~~~~~~~~~~~~~

Each quarter has its own shift table, with one signed shift ``s[L][b]`` from -2 to +2 for each seed layer L (0 to 2) and Pt bin b. A road is confirmed when each seed layer has a hit exactly at the shifted column::

    confirmed[c][b] = road[c][b] & hit[0][c+s[0][b]][b] & hit[1][c+s[1][b]][b] & hit[2][c+s[2][b]][b]

Ghost removal
~~~~~~~~~~~~~

One track often gives confirmed roads in two or three adjacent columns of one Pt bin. Ghost removal keeps the middle of each run. For the columns of the whole sector, in one Pt bin b::

    below = confirmed[g-1] ? (confirmed[g-2] ? 2 : 1) : 0
    above = confirmed[g+1] ? (confirmed[g+2] ? 2 : 1) : 0
    kept[g] = confirmed[g] & (below == above | below + 1 == above)

Bins outside 0 to 4P-1 count as not confirmed. A run of one to four adjacent confirmed bins keeps exactly one bin (the middle one, or the lower of the two middle ones). Note that a run of five or more keeps two or more bins. The rule runs across the quarter boundaries as if the sector were one array.

Candidates and tracks
~~~~~~~~~~~~~~~~~~~~~

The kept roads of each quarter are ranked by the key ``(b, c)``: lower Pt bin first, then lower column. Each quarter passes on its first five. All passed candidates of the four quarters are then ranked by ``(b, g)``, and the first five become tracks 0 to 4. The flag ``candidate_overflow`` is set when the sector had more than five kept roads in total, including those that a quarter did not pass on. Because every quarter keeps its own first five, the five tracks are always the five lowest keys of the whole sector.

Windows
~~~~~~~

For each track t with bin g and Pt bin b, the reference position is ``phi_ref = floor(g * 1024 / P)``. For each layer L the window table gives an offset ``offset[L][b]`` (12-bit two's complement) and a half width ``half[L][b]`` (8 bits, unsigned). A stub of layer L with position phi matches track t when::

    -half[L][b] <= phi - (phi_ref + offset[L][b]) <= half[L][b]

in integer arithmetic without wrap. A stub that matches several tracks is sent once, with a mask of those tracks.

Record
------

Every event gives one record on ``trk_data`` while ``trk_valid`` is high. Words of the record of an event leave only in the cycles +19 to +46, so records never overlap and one record starts every 28 cycles.

.. list-table:: Record
   :header-rows: 1

   * - Cycle
     - Word
   * - +19
     - event header, always sent
   * - +20 to +19+T
     - track headers of tracks 0 to T-1, where T (0 to 5) is the number of tracks
   * - +25 to +46
     - stub words, in the order below, with ``trk_valid`` low in cycles without a word

The stub words of an event come in the order of their slot, and within a slot in the order of their pair. A stub word can leave no earlier than +25, no earlier than the cycle after the previous stub word of its event, and no earlier than its earliest cycle. The earliest cycle of a stub in slot k is +19+j, where j is the number of slots before k in the event that hold at least one accepted stub. It leaves in the first cycle that meets all three. A stub whose cycle would come after +46 is dropped, and the last word of the record (at +46) then has the flag ``truncated``. An event with no track sends no stub word.

Note that a stub can be dropped only when the output is busy in every cycle from the later of +25 and its earliest cycle to +46. A record that is not full can therefore still lose stubs when many slots are occupied and the matching stubs come late in the event, because their earliest cycle comes late. The largest number of stub words in one record is 22.

The latency of the first track header is 20 cycles after slot 27 (the limit is 22), and the last word of a record leaves at +46 at the latest (the limit is 56).

Word formats
~~~~~~~~~~~~

Bits that the tables do not name are 0.

.. list-table:: Event header (type 01)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - type, 2'b01
   * - ``[61:50]``
     - event number, 0 for the first event after ``rst_n``, modulo 4096
   * - ``[49:47]``
     - number of tracks T
   * - ``[46]``
     - ``candidate_overflow``
   * - ``[45]``
     - ``strobe_misplaced``
   * - ``[44]``
     - ``strobe_missing``
   * - ``[43]``
     - ``parity_error``
   * - ``[42:36]``
     - number of accepted stubs in the event (0 to 112)

.. list-table:: Track header (type 10)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - type, 2'b10
   * - ``[61:59]``
     - track number t
   * - ``[58:57]``
     - quarter q
   * - ``[56:52]``
     - column c
   * - ``[51:44]``
     - global bin g
   * - ``[43:41]``
     - Pt bin b
   * - ``[40:33]``
     - layer mask
   * - ``[32:21]``
     - ``phi_ref``

.. list-table:: Stub word (type 11)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - type, 2'b11
   * - ``[61:57]``
     - track mask, bit t for track t
   * - ``[56:54]``
     - layer
   * - ``[53:49]``
     - slot (0 to 27)
   * - ``[48]``
     - ``truncated``, only on the last word of the record
   * - ``[31:0]``
     - the stub as received

Register port
-------------

Handshake
~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and hold all four until ``reg_ack`` is high. The block raises ``reg_ack`` for one access, with ``reg_rdata`` and ``reg_error`` valid in the same cycle. You then lower ``reg_req``, and ``reg_ack`` falls at the first rising edge of ``reg_clk`` that samples ``reg_req`` low. A new request may start once ``reg_ack`` is low.

At the rated clocks, an access that no reset meets ends with ``reg_ack`` at the fourth rising edge of ``reg_clk`` after the one that first samples ``reg_req`` high. A request that is first sampled high at the second edge after the previous ``reg_ack`` rose ends one edge later, at the fifth, unless the previous access was refused or cut. A request that is refused because of a reset (section Resets) gets ``reg_ack`` at the edge that first samples it high. An access that ``rst_n`` meets ends either normally, at the edge given above for an access that no reset meets, or with ``reg_error`` at any edge from the one that first samples ``reg_req`` high to that edge, depending on when the ``clk`` domain's reset state reaches the port through its synchronizer. ``reg_clk`` may stop between accesses, while ``reg_req`` and ``reg_ack`` are low, but not during a reset.

``reg_error`` high with ``reg_ack`` means that the access was refused or cut by a reset. A read then returns 0. A write then may or may not have taken effect, and must be repeated. Whether it took effect is settled before ``reg_ack`` rises, or, for a write that ``reg_rst_n`` cuts, before the ``reg_clk`` domain leaves reset. An access to an address that the map does not list ends with ``reg_error`` high, without effect.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000 to 0x7FF
     - ``ROAD_MAP``
     - read, write
     - road map of pair ``addr[10:9]``, word ``addr[8:0]``, all 32 bits
   * - 0x800 to 0x81F
     - ``SHIFT``
     - read, write
     - shift table of quarter ``addr[4:3]``, Pt bin ``addr[2:0]``: seed layer 0 at ``[2:0]``, layer 1 at ``[6:4]``, layer 2 at ``[10:8]``, each 3-bit two's complement
   * - 0xA00 to 0xA3F
     - ``WINDOW``
     - read, write
     - window of layer ``addr[5:3]``, Pt bin ``addr[2:0]``: offset at ``[11:0]`` (two's complement), half width at ``[23:16]``
   * - 0xF00
     - ``ID``
     - read
     - ``0x5453`` at ``[31:16]``, P at ``[7:0]``
   * - 0xF01
     - ``STATUS``
     - read, write 1 to clear
     - sticky flags: ``strobe_misplaced`` [0], ``strobe_missing`` [1], ``parity_error`` [2], ``candidate_overflow`` [3], ``truncated`` [4]
   * - 0xF02
     - ``EVENTS``
     - read
     - number of records sent since ``rst_n``, 32 bits, wraps
   * - 0xF20 to 0xF27
     - ``LAYER_STUBS``
     - read
     - number of stubs of layer ``addr[2:0]`` that the block accepted since ``rst_n``, 32 bits, wraps
   * - 0xF28
     - ``PARITY_ERRORS``
     - read, write 1 to clear
     - sticky flags: bit L (0 to 7) for a stub of layer L in a slot of the wrong parity, 0 at ``[31:8]`` (release 2.3)

A shift written outside -2 to +2 is stored as the nearest of -2 and +2 and reads back so. Bits that a table does not hold read 0 and are ignored on write. A write to ``ID``, ``EVENTS`` or ``LAYER_STUBS`` is ignored without error. Every other address is unmapped. The tables (``ROAD_MAP``, ``SHIFT``, ``WINDOW``) have no reset value and keep their contents through both resets. ``STATUS`` and ``EVENTS`` are cleared by ``rst_n``.

``EVENTS`` counts a record from +19, the cycle of its event header. In ``STATUS``, ``candidate_overflow`` is set from +19 and ``truncated`` from +46 of the event. The other three flags are set from 2 cycles after the cycle of the strobe or stub at the pins (for ``strobe_missing``, slot 0).

``LAYER_STUBS`` exists from release 1.1 on. Release 1.0 answered 0xF20 to 0xF27 with ``reg_error``, as unmapped addresses. Every other address and every port behaves as in release 1.0, cycle for cycle, except that the scan chains are longer (section Scan).

A stub is counted when its valid bit is set in a slot of its layer's parity while an event runs. These are exactly the stubs that the event header counts and that the block stores for the stub words. A stub in a slot of the wrong parity, or one that comes while the block waits for its first strobe, is not counted. The counters are cleared by ``rst_n`` and keep their values through ``reg_rst_n``.

``PARITY_ERRORS`` exists from release 2.3 on. Earlier releases answer 0xF28 with ``reg_error``, as an unmapped address. Every other address and every port behaves as in release 2.2, cycle for cycle.

Bit L of ``PARITY_ERRORS`` is set when ``stub_valid[L]`` is set in a slot whose parity is not L mod 2 while an event runs. This is exactly the condition under which the stub sets ``STATUS.parity_error`` and the flag ``parity_error`` of its event header, so a stub that comes while the block waits for its first strobe sets no bit. A write clears the bits in which its data holds a 1 and leaves the others. The bits are cleared by ``rst_n`` and keep their values through ``reg_rst_n``, as ``STATUS`` does.

Accesses that meet the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to a road-map word in the cycle in which a stub of that pair looks up the same word
     - The lookup reads the old word and the write takes place one cycle later. No lookup ever sees a mixture of the two words.
   * - Write to a road-map word near the time a stub looks it up
     - The order is free: the stub votes with either the whole old or the whole new word. Stubs presented before ``reg_req`` of the write rises use the old word, and stubs presented after ``reg_ack`` rises use the new word.
   * - Read of a road-map word while stubs look it up
     - Both reads return the stored word.
   * - Write to ``SHIFT`` or ``WINDOW`` while an event uses the table
     - An entry is the word at one address. The order is free for each entry: an event that is in progress uses the old or the new value of each entry. Every quarter takes an event's ``SHIFT`` entries as they stand in cycle +6. Each track loads its window entries at its own cycle (+13+t for track t), so for ``WINDOW`` the earlier tracks of an event may use the old value and the later ones the new value, never the other way round. A track whose cycle +13+t comes after ``reg_ack`` rises uses the new value, and so does every event whose slot 0 comes after ``reg_ack``.
   * - Write 1 to a ``STATUS`` flag in the cycle in which the pipeline sets it
     - The flag stays set, because setting wins.
   * - Read of ``STATUS`` or ``EVENTS`` while the pipeline changes them
     - Every change made before ``reg_req`` of the read rises is included, and none made after ``reg_ack`` rises. The order is free for the changes in between.
   * - Read of ``LAYER_STUBS`` while stubs of its layer arrive
     - Every stub presented at the pins before ``reg_req`` of the read rises is included, and no stub presented after ``reg_ack`` rises is included. The order is free for the stubs in between.
   * - Write 1 to a ``PARITY_ERRORS`` bit while stubs of its layer arrive in slots of the wrong parity
     - A stub presented at the pins before ``reg_req`` of the write rises is cleared. A stub presented after ``reg_ack`` rises leaves the bit set. The order is free for the stubs in between.
   * - Read of ``PARITY_ERRORS`` while stubs arrive in slots of the wrong parity
     - Every such stub presented at the pins before ``reg_req`` of the read rises is included, and none presented after ``reg_ack`` rises, as for ``LAYER_STUBS``. The order is free for the stubs in between.

Resets
------

Both resets assert asynchronously into their synchronizers and reach the logic at edges of their own clock. Each must be held low for at least 150 ns (17 ``clk`` cycles and 3 ``reg_clk`` cycles) with both clocks running. Both must be asserted at power-up.

Cycles after a release are counted in the clock of that reset. Cycle 0 is the cycle in which the reset rises, and cycle 1 begins at the next rising edge. Cycles after a fall are counted in the same way, from the cycle in which the reset falls. A domain is in reset from cycle 2 after its reset falls (at most 3) until the end of cycle 3 after its reset rises. It runs on unchanged until it is in reset, so in simulation the record goes on through cycle 2 after ``rst_n`` falls and ``trk_valid`` is low from cycle 3. In simulation the release always meets the first edge, so these counts are exact there. In silicon a release that misses the first edge's recovery time adds one cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - Within 3 ``clk`` cycles ``trk_valid`` is low, and it stays low until the first record of an event that starts after the reset. Events in progress are lost. ``STATUS``, ``EVENTS``, ``LAYER_STUBS`` and ``PARITY_ERRORS`` are cleared, the event number restarts at 0, and the block waits for the next ``stub_strobe``. The tables keep their contents.
   * - ``rst_n`` low during a register access
     - The access ends either normally, with correct read data, or with ``reg_ack`` and ``reg_error`` high. A read of ``STATUS``, ``EVENTS``, ``LAYER_STUBS`` or ``PARITY_ERRORS`` that ends normally returns the value from before or after the reset. An access that starts while the ``clk`` domain is in reset ends with ``reg_error`` high. A write that ends with an error may or may not have taken effect.
   * - ``rst_n`` released
     - Stubs and strobes at the pins up to cycle 3 after the release are ignored. The first ``stub_strobe`` in cycle 4 or later is slot 0 of the first event. A register access is answered with error until the ``clk`` domain's reset state has reached the ``reg_clk`` domain as ended. A request that the port samples at the end of ``reg_clk`` cycle 4 after ``rst_n`` rises, or later, completes normally.
   * - ``reg_rst_n`` low
     - Within 3 ``reg_clk`` cycles ``reg_ack``, ``reg_error`` and ``reg_rdata`` are 0, and they stay 0 while the domain is in reset. An access that is in progress is cut, and a write may or may not have taken effect. An acknowledge can still complete an access normally in the first cycles of the reset. The track-finding pipeline runs on without change, ``LAYER_STUBS`` keeps counting, and ``PARITY_ERRORS`` keeps its bits and takes new ones.
   * - ``reg_rst_n`` released
     - The port samples ``reg_req`` at every rising edge. The first sample that it acts on is the one taken at the end of cycle 4 after the release. If that sample is high, the request is answered with ``reg_ack`` and ``reg_error`` high and is not passed on. The port then waits for ``reg_req`` low. A request that rises in cycle 5 or later is served normally. You should therefore lower ``reg_req`` during the reset, repeat a write that was cut, and start the next access after cycle 4.

Scan
----

In scan shift (``scan_en`` high, both resets high), every flip-flop of the block lies on one of 56 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 39 belong to the quarters (quarter q owns chains 10q to 10q+9) and chains 40 to 55 to the top level. Each chain holds at most 450 flip-flops, and no chain mixes ``clk`` and ``reg_clk``. The chain lengths of a build are reported by the flow.

Release 1.1 puts its 265 new flip-flops on the top's 15 ``clk`` chains, which grow from 426 or 427 flip-flops to 430 to 447 (chain 40 by 4 and chain 41 by 4, the accept bits; the others by 19 or 20). Scan patterns of release 1.0 must therefore be generated again.
