Top level: first placements
===========================

The top was placed with the four partition copies from the partition's abstract and timing views (``make place-tsp``). The first placements used a trial netlist of 25,139 cells from before the top's RTL was complete; the last one used the complete RTL (26,011 cells).

Result
------

Placement adds about 20,000 cells (46,964 placed), mostly repair buffers on the long buses between the road-map column, the hit buffers and the partitions. The placed setup slack at ``ss_100C_1v60`` with ideal clocks is -1.17 ns (TNS -48.2 ns), against -0.45 ns aimed at for this stage. The worst path runs from the slot counter of the input stage to the window banks of the readout::

    Startpoint: u_input.slot[1]$_DFFE_PP_
    Endpoint: u_readout.bank_centre[251]$_DFFE_PP_
              -1.17   slack (VIOLATED)

The decoded load enable of the window banks fans out to about 1,700 flip-flops across the readout, and about 4 ns of the path is a chain of repair inverters along that net. A global route after placement of the trial netlist overflowed on 15.9% of the die (47,042 tracks), over the east halves of road maps 0 and 1, the gap east of the road-map column, the upper west hit buffer and the south band. The SRAMs block met1 to met4, so only met5 crosses them.

.. list-table::
   :header-rows: 1

   * - Run (trial netlist unless stated)
     - Overflow (tracks)
     - WNS (ns)
   * - Plan layout, density 0.55
     - 44,603
     - -1.32
   * - Density 0.35
     - 34,763
     - -1.36
   * - Channels between partitions closed to placement
     - 22,386
     - -1.21
   * - 80 um gap east of the road maps, die 2410 um wide
     - 19,554
     - -1.64
   * - Vote copies kept from repair
     - 36,811
     - -0.86
   * - Partition's final views
     - 47,042
     - -1.05
   * - Complete RTL
     - not run
     - -1.17

A registered, one-slot-early decode of the bank load enable was tried in the RTL. The next placement moved the worst path elsewhere (-2.76 ns, into the configuration read data and the window compare), so the change was withdrawn until the placement itself is guided.

Open: the overflow and the placed slack are listed in ``signoff/pending``. The window table and the banks likely need to sit in a fenced region beside the compare, and the road-map column needs wider write and read channels. Not checked: routing, the clock tree beyond the H-tree script's estimates, and IR drop with the workload's activity.
