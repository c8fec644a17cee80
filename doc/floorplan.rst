Floorplan, clock tree and power grid
====================================

The sector processor is a hard macro of 2340 x 2370 um. Its west half holds the four road maps in one column, its south half the two stacks of hit buffers around the process monitor's keep-out, and its north-east part the block of four partitions (``u_quarter0`` to ``u_quarter3``). Stubs enter on the west edge, records leave on the east edge, and clocks, resets, the register port and scan come in on the south edge. The floorplan follows the data flow of the specification (section Pipeline), in which a stub crosses the die once from west to east and the vote broadcast reaches every partition in one cycle.

The scripts find every macro by its master and instance name and derive every position from the LEF sizes, so the floorplan follows the partition's abstract until the outline is frozen at RTL freeze. The figures below are those of the current build, with a partition abstract of 627.90 x 508.64 um.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Place (um)
   * - West strip
     - stub pins and their wires to channels A and B
     - x 0 to 60
   * - Road-map column
     - ``u_road_map0`` to ``u_road_map3``, from south to north
     - x 60 to 743.1, y 288.1 to 2277.8
   * - Channel A, between road maps 0 and 1
     - read ports, input stage and votes of pairs 0 and 1
     - y 704.6 to 826.3
   * - Write channel, between road maps 1 and 2
     - port 0 of road maps 1 and 2
     - y 1242.8 to 1323.1
   * - Channel B, between road maps 2 and 3
     - read ports, input stage and votes of pairs 2 and 3
     - y 1739.6 to 1861.3
   * - North write strip
     - port 0 of road map 3
     - above y 2277.8
   * - Column gap
     - read-address registers and their wires to ``addr1`` on each road map's east edge
     - x 743.1 to 783.1
   * - Register area
     - register port, reset synchronizers, port 0 of road map 0
     - below y 288.1, x 60 to 743.1
   * - West and east hit-buffer stacks
     - ``u_hit_buffer0`` and ``1`` (west), ``2`` and ``3`` (east)
     - x 783.1 to 1262.9 and 1544.0 to 2023.8, y 93.2 to 973.7
   * - Inside each stack
     - read ports of both hit buffers and the read data registers
     - y 490.7 to 576.2
   * - South write strip
     - write ports of the lower hit buffers
     - below y 93.2
   * - Keep-out
     - process monitor, no cells and no shapes from li1 to met4
     - x 1304 to 1504, y 848 to 1048
   * - Clock lane
     - ``clk`` pin and the H-tree trunk
     - x 1504 to 1544
   * - Corridor between the stacks
     - readout, below the keep-out
     - x 1262.9 to 1544.0
   * - South band
     - south vote copy, merge, write ports of the upper hit buffers
     - y 973.7 to 1139.7
   * - Partition block
     - the four partitions with a cross of plain channels
     - x 993.6 to 2298.6, y 1139.7 to 2206.6
   * - North band
     - north vote copy and configuration bus of quarters 1 and 2
     - above y 2206.6
   * - East strip
     - record formatter and ``trk_*`` pins
     - x 2023.8 to 2340, below the block

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Read port faces
   * - ``u_road_map0.u_macro``
     - R0
     - 60.0, 288.06
     - channel A
   * - ``u_road_map1.u_macro``
     - MX
     - 60.0, 826.26
     - channel A
   * - ``u_road_map2.u_macro``
     - R0
     - 60.0, 1323.06
     - channel B
   * - ``u_road_map3.u_macro``
     - MX
     - 60.0, 1861.26
     - channel B
   * - ``u_hit_buffer0.u_macro``
     - R0
     - 783.1, 93.2
     - inside the west stack
   * - ``u_hit_buffer1.u_macro``
     - MX
     - 783.1, 576.2
     - inside the west stack
   * - ``u_hit_buffer2.u_macro``
     - R0
     - 1544.0, 93.2
     - inside the east stack
   * - ``u_hit_buffer3.u_macro``
     - MX
     - 1544.0, 576.2
     - inside the east stack
   * - ``u_quarter0``
     - R0
     - 993.60, 1139.68
     - south-west
   * - ``u_quarter1``
     - MX
     - 993.60, 1697.96
     - north-west
   * - ``u_quarter2``
     - R180
     - 1670.72, 1697.96
     - north-east
   * - ``u_quarter3``
     - MY
     - 1670.72, 1139.68
     - south-east

The upper hit buffer of each stack is mirrored (MX), so both read ports of a stack face the 80 um gap inside it. The readout registers of all four hit buffers then lie in the two stack gaps, which open onto the corridor where the window compare sits. The write ports face the south write strip and the south band, where the stub data arrives from the west.

The quarters run in phi order around the block's centre, so every inner corner meets it. With the partition's pin table, ghost group A of each quarter faces its vertical neighbour across the horizontal channel, ghost group B faces its horizontal neighbour across the vertical channel, the candidates of all four face the vertical channel, and the clock taps lie on the horizontal channel at the middle of each column. Mirroring and the half turn keep met4 vertical in every copy, so the top's met5 straps cross the partitions' met4 straps. Quarters 0 and 3 face each other with group B, which the top ties to 0.

Sizes and margins
-----------------

Partition
~~~~~~~~~

The partition's core is its cell area, with every flop at the size of its scan twin, divided by the starting utilization of 60%, with a width over height of 1.24. A margin of 5 um surrounds the core. At 20,865 cells the partition's floorplan gives a core of 617.78 x 497.76 um, and with the margins the abstract of 627.90 x 508.64 um that this build uses.

Partition block
~~~~~~~~~~~~~~~

The block is two partitions wide and two high with plain channels of at most 50 um. The copies' west edges are put on the met4 pitch (0.92 um), the south row on the row pitch (2.72 um) and the north row on the met3 pitch (0.68 um), always rounding the channel down, so the channels come out at 49.22 um (vertical) and 49.64 um (horizontal). The block is therefore 1305.0 x 1066.9 um. It ends about 40 um inside the east die edge, which leaves room for the supply feeds.

Road-map column
~~~~~~~~~~~~~~~

The column is four road maps of 683.1 x 416.54 um, two 120 um read channels, the 80 um write channel and the 80 um north write strip, which is 2066.2 um. It sits 60 um from the west edge, so the stub wires have a strip to run along before they turn into their channel. At least 150 um stays free below road map 0 for the register port.

Hit-buffer stacks
~~~~~~~~~~~~~~~~~

A stack is two hit buffers of 479.78 x 397.5 um with an 80 um gap between them, above an 80 um write strip. The west stack starts 40 um east of the road-map column, so the column gap carries the read-address wires of every road map.

SRAM edges
~~~~~~~~~~

The global router's cells are 6.9 um high (15 met2 pitches). An SRAM whose top edge lies 0.8 um above a multiple of 6.9 um puts its edge pins in a cell that lies almost wholly outside the macro, where the router has tracks to reach them. Every SRAM is therefore placed with its top edge on such a line, rounded away from its neighbour. Road map 0's top edge, for example, is at 704.6 um, which is 102 x 6.9 + 0.8.

Keep-out and die size
~~~~~~~~~~~~~~~~~~~~~

The keep-out is 200 x 200 um, centred at 60% of the die width and 40% of its height, and it must lie outside every macro. In x it must clear the west stack by 40 um, so

    0.6 W - 100 >= 60 + 683.1 + 40 + 479.78 + 40, which gives W >= 2338.1 um, rounded to 2340 um.

The clock lane (40 um) follows east of the keep-out, and the east stack follows the lane.

In y the partition block sits north of the keep-out with a 90 um south band between them, and a north band of at least 150 um stays above it, so

    0.4 H + 100 + 90 + 1067.3 + 150 <= H, which gives H >= 2345.5 um.

The block's corners are snapped to the track grid after the keep-out has moved with H, so the script raises H in steps of 10 um until the north band keeps 150 um. That gives H = 2370 um. The road-map column (2066.2 um plus the register area and the 10 um core margins) fits with 278 um below road map 0.

The core is inset 10 um from the die edge and snapped to the rows, from (10.12, 10.88) to (2329.90, 2358.24) um. Rows within 2 um of the keep-out are cut, so no tap or rail comes close enough to it that the grid cannot reach.

The south band was first 40 um above the keep-out. At 40 um the global route of the first trial netlist overflowed along the band, where the vote wires of quarters 0 and 3, the candidates and the merge all run east and west over the keep-out, so the band is 90 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Pitch (um)
     - Layer
   * - West
     - ``stub_data`` and ``stub_valid`` of pair p
     - 66 a pair
     - height of road map p, 416.5
     - 6.3
     - met3
   * - West
     - ``stub_strobe``
     - 1
     - middle of channel A
     -
     - met3
   * - East
     - ``trk_data``, ``trk_valid``
     - 65
     - 90 to 973.7
     - 13.6
     - met3
   * - South
     - ``rst_n``, ``reg_rst_n``, ``reg_clk``, ``reg_*``
     - 83
     - 60 to 743.1
     - 8.2
     - met2
   * - South
     - ``clk``
     - 1
     - 1524.0, in the clock lane
     -
     - met4
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 113
     - 2063.8 to 2329.9
     - 2.4
     - met2

The west edge holds 265 pins on 2370 um, the east edge 65 and the south edge 197 on 2340 um. The north edge has none. Each pair's stub pins are spread over the height of its own road map rather than crowded at its channel's mouth, so their wires run along the west strip and enter the channel from both sides. Scan pins sit below the east strip, where the chains of quarters 0 and 3 and the top's chains can reach them without crossing a stack.

Placement
---------

The top's logic covers about a fifth of the free core, so you place it at a target density of 0.55, which keeps it near its macros and pins. The placer is kept out of three kinds of places:

- the 20 um at each end of channel A, channel B and the write channel (soft blockages), so the wires that enter a channel find its mouth open,
- the block's two channels (soft blockages), which are left to the candidates, the ghost bits and the clock trunk,
- the keep-out (hard blockage).

Every net that reaches two partitions on the south side and two on the north side (the vote broadcast, ``vote_start``, the configuration bus, the partitions' reset and ``scan_en``) is split by two buffers of its own before placement. One buffer is fenced into a 150 um wide box west of the block in the south band and drives quarters 0 and 3, and the other sits in a box in the north band and drives quarters 1 and 2. Without the split these nets took the block's vertical channel. With the previous abstract (625.14 x 505.92 um), the split took the worst placed slack from -2.30 ns to -0.86 ns, while the global-route overflow rose from 31,561 to 36,811 tracks. The split buffers are kept from repair, which would otherwise merge the copies back.

The top's flops are swapped for scan flops before the first global placement and stitched by location after it into chains 40 to 54 (``clk``) and chain 55 (``reg_clk``). The current build has 15 chains of 426 or 427 flops and one of 90.

Clock tree
----------

The partitions are clocked by a scripted H-tree from the south ``clk`` pin. The trunk leaves the pin north on met4 in the clock lane, passes the keep-out on its east side, jogs east in the south band to the bottom of the block's vertical channel and runs up that channel to the block's centre. From there a bar runs west and east along the horizontal channel to the middle of each partition column, and short drops of 24.8 um reach the taps of the two partitions of that column. The keep-out is passed, never crossed.

The script places a clkbuf_16 at each corner of the path and at most every 350 um along it, which gives nine buffers in all.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place (um)
     - Drives
   * - ``htree_trunk5``
     - 1528.6, 10.9
     - lane, up to y 362
   * - ``htree_trunk4``
     - 1524.4, 361.8
     - lane, up to y 710
   * - ``htree_trunk3``
     - 1518.5, 709.9
     - lane, up to the jog at y 1057
   * - ``htree_trunk2``
     - 1524.0, 1058.1
     - jog east to x 1643.2
   * - ``htree_trunk1``
     - 1643.1, 1055.4
     - channel, up to y 1365
   * - ``htree_trunk0``
     - 1643.1, 1365.4
     - channel, up to the centre
   * - ``htree_centre``
     - 1643.1, 1672.8
     - bar, west and east
   * - ``htree_west``, ``htree_east``
     - 1307.8 and 1984.9, 1672.8
     - taps of quarters 0 and 1, and of quarters 2 and 3

The vertical run takes the widest met4 gap between supply straps in the channel, and the power grid leaves the lane and the horizontal channel's centre half-way between straps. The trunk nets carry a rule of double width and spacing, are marked as clock nets and are kept from repair. The router follows the buffer chain. In a trial global route the lane, the jog and the vertical run stayed on the planned path on met3 and met4, and the bar was routed on met3, which the horizontal channel leaves free as well as met5.

The top's own loads (6408 flops and the SRAMs' clock pins) are moved to a net of their own behind a root buffer at the pin, and the conventional tree is built on that net alone. The trunk is then not buffered again.

The top's registers must see the clock when the partitions' registers do, or every path between the levels loses the difference on setup one way and on hold the other. Each partition's timing view carries its own tree as clock-tree paths (2.2 ns at the slow corner and 0.8 ns at the fast one), so the partitions' registers see the tap arrival plus that tree. After the conventional tree is built, the script measures the mean latency of the top's registers and puts clkbuf_16 buffers ahead of the tree's root, one at a time, until the difference is less than half a buffer. In the current build the top's registers were 1.92 ns early, and nine buffers left 0.08 ns.

The figures below rest on placement parasitics and on the partition's views from its final database, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Tap arrival, late (ns)
     - 2.66
     - 1.06
   * - Spread of the four taps (ps)
     - under 1
     - under 1
   * - Latency of all registers, early to late (ns)
     - 4.38 to 4.98
     - 1.72 to 1.99
   * - Worst ghost setup slack (ns)
     - 2.99
     - 6.80
   * - Worst ghost hold slack (ns)
     - 3.66
     - 1.13
   * - Worst setup and hold slack into the partitions (ns)
     - 0.33, 1.49
     - 5.60, 0.51
   * - Worst setup and hold slack out of the partitions (ns)
     - -0.28, 1.89
     - 5.72, 0.51

The four taps arrive within 150 ps of each other at both corners, and every register of the block lies within 0.60 ns (slow corner, derates included) of every other, against the limit of 0.8 ns. Each of the six ghost directions (quarter 0 to 1 and back, 1 to 2 and back, 2 to 3 and back) has 16 bits, all of which meet hold at the fast corner with OCV, so no partition needs delay at its ghost inputs with these views. The worst pair is quarters 1 and 2, which face each other across the vertical channel. The one cross-level miss at the slow corner is the configuration read data of quarter 2 (``cfg_rdata``), which runs from the north-east partition to the response register of the configuration logic west of the block.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of one net (um)
     - Direction
   * - met1
     - rails along every row
     - 0.48
     - 5.44
     - horizontal
   * - met4
     - straps over the top's own logic, cut 2 um around every macro
     - 1.6
     - 40
     - vertical
   * - met5
     - straps over the whole die, run out to the west and east edges
     - 4.0
     - 50
     - horizontal

VDD and VSS straps alternate half a pitch apart. The met5 straps drop onto the SRAMs' met4 supply pins (``vccd1``, ``vssd1``) and onto the partitions' met4 supply straps, which are the partitions' pins. The keep-out holds no supply shape below met5, and the stage fails if one is found.

The supplies enter only at the ends of the met5 straps, where a 5 um pin on each end meets the die edge. The current build has 92 VDD and 94 VSS feeds. A drop computed from these feeds is the drop that the chip sees, and not the much smaller one of a grid fed along every strap.

The drop limit of 3% per rail is shared out between the levels, since a partition's drop adds to the top's at its pins. The top takes 2.0% (36 mV at 1.8 V) and each partition 0.9% (16 mV), which adds up to 2.9%. A met5 strap fed at both ends and loaded evenly drops I x R / 8 at its middle, where I is its share of the rail current and R its end-to-end resistance. For straps of one net at pitch p and width w over a die of width W and height H, with the met5 sheet resistance of 0.0285 ohm,

    drop = I_total x (p / H) x 0.0285 x W / (8 w).

For an estimated 0.59 W (0.33 A a rail), this is 15 mV, or 0.8%, for an even load. The load is not even, since the partitions draw most of the current in one quarter of the die, so the grid keeps about half of the top's share in hand. With the SRAMs at 6 mW each, each partition at an estimated 110 mW and the top's logic at the typical corner with default activity (0.10 W), the grid analysis of the current placement gives 28.1 mV (1.56%) on VDD and 27.1 mV (1.51%) on VSS. The partition's figure is an estimate, scaled from the top's power per cell, until the partition's own power is measured.

Running the stages
------------------

Each stage is a script in ``flow/`` for the layout tool (see ``tools/README.rst``). It reads the previous stage's database from ``STAGE_INPUT`` and writes its own database and DEF to ``STAGE_DIR``, which default to ``build/tsp/STAGE/``.

.. list-table::
   :header-rows: 1

   * - Script
     - Stage
     - Writes
   * - ``tsp_floorplan.tcl``
     - outline, macros, keep-out, blockages, pins, taps
     - ``floorplan.odb``, ``floorplan.def``
   * - ``tsp_pdn.tcl``
     - power grid, feed points, keep-out and connectivity checks
     - ``pdn.odb``, ``pdn.def``
   * - ``tsp_place.tcl``
     - vote copies, scan swap and stitching, placement, repair, timing at ss_100C_1v60
     - ``place.odb``, ``place.def``, ``place.v``, ``chains.txt``, ``timing.rpt``
   * - ``tsp_congestion.tcl``
     - global route of the placed design
     - ``congestion.rpt``
   * - ``tsp_htree.tcl``
     - H-tree, the top's tree, clock report at ss_100C_1v60
     - ``htree.odb``, ``htree.def``, ``clock_ss_100C_1v60.txt``
   * - ``tsp_clock_report.tcl``
     - tap arrivals and ghost paths at ``CORNER``, on the H-tree stage
     - ``clock_CORNER.txt``
   * - ``tsp_ir.tcl``
     - static drop from the edge feeds at the typical corner
     - ``VDD.voltage.csv``, ``VSS.voltage.csv``, ``power.rpt``
   * - ``tsp_picture.tcl``
     - picture of the placed top, with the congestion markers if ``PICTURE_MARKERS`` names a report
     - ``build/tsp/tsp_placed.png``

The scripts take the netlist from ``NETLIST``, the partition's abstract from ``ADDITIONAL_LEFS`` and its timing view from ``ADDITIONAL_LIBS``, with defaults under ``build/``. A session reads one corner only (``CORNER``, with ``CORNER_LIB`` for the cells), so a fast view never takes a slow clock-to-output. ``tsp_ir.tcl`` needs the partition's power in ``QUARTER_POWER_MW``.

Results of the current build
----------------------------

The build used the top netlist of 25,139 synthesized cells, from before the top's RTL was complete, and the partition's abstract and views of 627.90 x 508.64 um. Runtimes are wall-clock times on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 2340 x 2370 um, 2319.8 x 2347.4 um (5.45 mm2)
   * - Placed cells (without taps), area
     - 43,769 cells, 0.444 mm2
   * - Utilization of the core outside the macros
     - 19.6%
   * - Cells, taps and macros over the core
     - 67.2%
   * - Taps
     - 29,213
   * - Worst setup slack at ss_100C_1v60, ideal clocks
     - -1.05 ns (total -7.93 ns)
   * - Worst hold slack, ideal clocks
     - 0.36 ns
   * - Global-route overflow after placement
     - 47,042 tracks, 15.9% of the die above capacity
   * - Runtime of floorplan, power grid, placement, congestion, H-tree, drop
     - 0.4, 0.8, 14.3, 6.6, 2.9 and 0.9 s

The worst placed paths are inside the readout's window compare and the merge, and they are logic paths that synthesis already estimated short of the period. The global route still overflows, mostly over the upper west hit buffer, over the east halves of road maps 0 and 1, in the column gap and in the south band. The traffic there is the readout's and the configuration logic's, above all the window table, whose 1280 bits the readout loads from the west of the block. These attempts were measured on the first trial netlist, with a 90 um south band, and did not close it. In them, repair still merged the vote copies back into one net, because their buffers were not yet kept from it:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Die above capacity
     - Worst slack (ns)
   * - R0 stacks, density 0.55
     - 44,603
     - 15.4%
     - -1.32
   * - Density 0.35
     - 34,763
     - 11.8%
     - -1.36
   * - Upper hit buffers mirrored, density 0.55
     - 41,146
     - 14.3%
     - -2.04
   * - As above, block channels closed to placement
     - 22,386
     - 10.4%
     - -1.21
   * - As above, window table fenced beside the readout
     - 35,758
     - 13.2%
     - -2.56
   * - As above without the fence, column gap 80 um (die 2410 um wide)
     - 19,554
     - 8.4%
     - -1.64

With the previous abstract, a south band of 140 um (die 2450 um high) lowered the overflow from 36,811 to 26,822 tracks, but left 13.3% of the die above capacity. Neither wider channel was kept, because each costs die area for a small gain. Routing, the timing of the clock trees against each other, and every figure after placement are not checked yet.
