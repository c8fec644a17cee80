Floorplan, clock tree and power grid
====================================

The sector processor is a hard macro of 2420 x 2420 um. Its west part holds the four road maps in one column, its south part the two stacks of hit buffers with the readout in the corridor between them, and its north-east part the block of four partitions (``u_quarter0`` to ``u_quarter3``). Stubs enter on the west edge, records leave on the east edge, and clocks, resets, the register port and scan come in on the south edge. The floorplan follows the data flow of the specification (section Pipeline), in which a stub crosses the die once from west to east and the vote broadcast reaches every partition in one cycle.

The scripts find every macro by its master and instance name and derive every position from the LEF sizes, so the floorplan follows the partition's abstract until the outline is frozen at RTL freeze. The figures below were read from the signed-off layout (``build/tsp/final/tsp.odb`` of the clean run in ``runs/signoff_clean.rst``), with a partition abstract of 627.90 x 508.64 um. The placement blockages over the column gap, the stack gaps and the block's channels are soft, so they lower the placer's density there but do not keep cells out. The cell counts in the table are those of that layout.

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
     - x 60 to 743.1, y 336.4 to 2326.1
   * - Channel A, between road maps 0 and 1
     - read ports and lookups of pairs 0 and 1
     - y 752.9 to 874.6
   * - Write channel, between road maps 1 and 2
     - port 0 of road maps 1 and 2
     - y 1291.1 to 1371.4
   * - Channel B, between road maps 2 and 3
     - read ports and lookups of pairs 2 and 3
     - y 1787.9 to 1909.6
   * - North write strip
     - port 0 of road map 3
     - above y 2326.1
   * - Register area
     - register port, reset synchronizers, port 0 of road map 0
     - below y 336.4, x 60 to 743.1
   * - Column gap
     - wires from channel A and the register area to the south band, read-address wires, and 687 cells of the top's logic, since its blockage is soft
     - x 743.1 to 823.1
   * - West stack
     - ``u_hit_buffer0`` (lower) and ``u_hit_buffer2`` (upper)
     - x 823.1 to 1302.9, y 93.2 to 973.7
   * - East stack
     - ``u_hit_buffer1`` (lower) and ``u_hit_buffer3`` (upper)
     - x 1899.8 to 2379.58, y 93.2 to 973.7
   * - Stack gaps
     - read data and read address of the hit buffers, and 114 (west) and 172 (east) cells, since their blockages are soft
     - y 490.7 to 576.2
   * - East lane
     - write pins of the east stack
     - x 2379.58 to 2409.94
   * - Corridor
     - readout, window table, merge, record, valid masks
     - x 1302.88 to 1899.8, below y 973.7
   * - Keep-out
     - process monitor, no cells and no shapes from li1 to met4
     - x 1352 to 1552, y 868 to 1068
   * - Clock lane
     - ``clk`` pin and the H-tree trunk
     - x 1552 to 1592
   * - South band
     - south vote copy, votes and configuration bus of quarters 0 and 3, write pins of the upper hit buffers, ``trk_*`` pins
     - y 973.7 to 1240.32
   * - West of the block
     - vote registers, vote copies
     - x 823.1 to 1073.64, above y 973.7
   * - Partition block
     - the four partitions with a cross of plain channels
     - x 1073.64 to 2378.66, y 1240.32 to 2307.24
   * - North band
     - north vote copy and configuration bus of quarters 1 and 2
     - above y 2307.24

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
     - 60.0, 336.36
     - channel A
   * - ``u_road_map1.u_macro``
     - MX
     - 60.0, 874.56
     - channel A
   * - ``u_road_map2.u_macro``
     - R0
     - 60.0, 1371.36
     - channel B
   * - ``u_road_map3.u_macro``
     - MX
     - 60.0, 1909.56
     - channel B
   * - ``u_hit_buffer0.u_macro``
     - R0
     - 823.1, 93.2
     - west stack gap
   * - ``u_hit_buffer1.u_macro``
     - MY
     - 1899.8, 93.2
     - east stack gap
   * - ``u_hit_buffer2.u_macro``
     - MX
     - 823.1, 576.2
     - west stack gap
   * - ``u_hit_buffer3.u_macro``
     - R180
     - 1899.8, 576.2
     - east stack gap
   * - ``u_quarter0``
     - R0
     - 1073.64, 1240.32
     - south-west
   * - ``u_quarter1``
     - MX
     - 1073.64, 1798.60
     - north-west
   * - ``u_quarter2``
     - R180
     - 1750.76, 1798.60
     - north-east
   * - ``u_quarter3``
     - MY
     - 1750.76, 1240.32
     - south-east

The upper hit buffer of each stack is mirrored in y, so both read ports of a stack face the gap inside it. The east stack is also mirrored in x. The address pins of a hit buffer's read port lie on one side of the macro, near its read-data edge and near the far edge, and in the east stack this side then faces the corridor, as it does in the west stack. The write port of every hit buffer lies at the corner away from the corridor.

Each hit buffer goes where its pair's writes arrive by the shortest free path. The stub pins of pair p lie beside road map p, so pair 0 writes the west lower buffer from the register area, pair 1 the east lower buffer along the south strip, pair 2 the west upper buffer from the area west of the block, and pair 3 the east upper buffer along the south band. Only pair 3's writes pass above the keep-out.

The quarters run in phi order around the block's centre, so every inner corner meets it. With the partition's pin table, ghost group A of each quarter faces its vertical neighbour across the horizontal channel, ghost group B faces its horizontal neighbour across the vertical channel, the candidates of all four face the vertical channel, and the clock taps lie on the horizontal channel at the middle of each column. Mirroring and the half turn keep met4 vertical in every copy, so the top's met5 straps cross the partitions' met4 straps. Quarters 0 and 3 face each other with group B, which the top ties to 0.

Sizes and margins
-----------------

Partition
~~~~~~~~~

The partition's core was sized at RTL freeze from release 1.0's cell area, with every flop at the size of its scan twin, divided by the starting utilization of 60%, with a width over height of 1.24. At 20,865 cells that gave a core of 617.78 x 497.76 um (1343 sites by 183 rows), and with a margin of 5 um around it the abstract of 627.90 x 508.64 um. The core is now frozen at that size (``flow/settings.tcl``), so a change of the partition's RTL keeps the outline and the pins. Release 2.2's 21,301 cells fill it to 60.5% with their scan twins.

Partition block
~~~~~~~~~~~~~~~

The block is two partitions wide and two high with plain channels of at most 50 um. The copies' west edges are put on the met4 pitch (0.92 um), the south row on the row pitch (2.72 um) and the north row on the met3 pitch (0.68 um), always rounding the channel down, so the channels come out at 49.22 um (vertical) and 49.64 um (horizontal). The block is therefore 1305.0 x 1066.9 um. It ends about 40 um inside the east die edge, which leaves room for the supply feeds and for the scan wires of quarter 2.

Road-map column
~~~~~~~~~~~~~~~

The column is four road maps of 683.1 x 416.54 um, two 120 um read channels, the 80 um write channel and the 80 um north write strip, which is 2066.2 um. It sits 60 um from the west edge, so the stub wires have a strip to run along before they turn into their channel. The register area below road map 0 is 326 um tall.

Column gap
~~~~~~~~~~

The gap between the column and the west stack is 80 um. Channel A faces the upper west hit buffer, so every wire that leaves channel A or the register area for the south band runs up this gap: the votes of pairs 0 and 1, the configuration bus and its read data, and the read addresses of road maps 0 and 1. That is about 180 wires beside the upper hit buffer, where 80 um give about 200 vertical tracks on met2 and met4 after the router's reserve. A gap of 40 um overflowed along its whole height, and the sign-off tool's notes on closing sky130 blocks ask for 60 um between SRAMs.

Hit-buffer stacks
~~~~~~~~~~~~~~~~~

A stack is two hit buffers of 479.78 x 397.5 um with an 80 um gap between them, above an 80 um write strip. The west stack starts at the column gap. The east stack stands against the east edge of the core behind a 30 um lane, so the corridor between the stacks is 597 um wide. Its part east of the keep-out, 348 um wide, is the only open way between the readout and the south band, since the keep-out blocks met1 to met4 in the middle of the corridor.

SRAM edges
~~~~~~~~~~

The global router's cells are 6.9 um high (15 met2 pitches). An SRAM whose top edge lies 0.8 um above a multiple of 6.9 um puts its edge pins in a cell that lies almost wholly outside the macro, where the router has tracks to reach them. Every SRAM is therefore placed with its top edge on such a line, rounded away from its neighbour. Road map 0's top edge, for example, is at 752.9 um, which is 109 x 6.9 + 0.8.

Keep-out and die size
~~~~~~~~~~~~~~~~~~~~~

The keep-out is 200 x 200 um, centred at 60% of the die width and 40% of its height, and it must lie outside every macro. In x it must clear the west stack by 45 um, because the gap between them is the only way north on met1 to met4 west of the keep-out. With 25 um, the global routes of the routed top overflowed along the whole gap (``runs/tsp_routing.rst``). So

    0.6 W - 100 >= 60 + 683.1 + 80 + 479.78 + 45, which gives W >= 2413.1 um, rounded to 2420 um.

The clock lane (40 um) follows east of the keep-out.

In y the partition block sits north of the keep-out with a south band of 170 um between them, and a north band of at least 100 um stays above it, so

    0.4 H + 100 + 170 + 1067.3 + 100 <= H - 10, which gives H >= 2412 um.

The block's corners are snapped to the track grid after the keep-out has moved with H, so the script raises H in steps of 10 um until the north band keeps 100 um. That gives H = 2420 um.

The band above the keep-out carries the 177 vote wires and the configuration bus of quarters 0 and 3 and pair 3's writes, about 300 horizontal wires, over the 200 um where met1 to met4 end at the keep-out's top edge. With 140 um there the global route overflowed along the band. At 170 um the band routes, and the north band, which carries the same votes to quarters 1 and 2 without a keep-out in the way, gives up the 50 um. The die is 2420 x 2420 um, 5.86 mm2 (sign-off's ``die_area_um2`` of 5,856,400 um2 in the clean run of ``runs/signoff_clean.rst``), which is 5.6% more than the plan's 2340 x 2370 um (5.55 mm2). The core is 2400 x 2400 um, 5.76 mm2.

The core is inset 10 um from the die edge and snapped to the rows. Rows within 2 um of the keep-out are cut, so no tap or rail comes close enough to it that the grid cannot reach.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span of pin centres in the signed-off layout (um)
     - Layer
   * - West
     - ``stub_data`` and ``stub_valid`` of pair p
     - 66 a pair
     - height of road map p, 416.5
     - met3
   * - West
     - ``stub_strobe``
     - 1
     - middle of channel A
     - met3
   * - East
     - ``trk_data``, ``trk_valid``
     - 65
     - 975.46 to 1237.94, in the south band
     - met3
   * - South
     - ``rst_n``, ``reg_rst_n``, ``reg_clk``, ``reg_*``
     - 83
     - 64.17 to 738.99
     - met2
   * - South
     - ``clk``
     - 1
     - 1572.05, in the clock lane
     - met2
   * - South
     - ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 9 and 30 to 55
     - 73
     - 1613.91 to 1897.73
     - met2
   * - South
     - ``scan_in`` and ``scan_out`` of chains 10 to 19 (quarter 1)
     - 20
     - 11.27 to 58.65
     - met2
   * - South
     - ``scan_in`` and ``scan_out`` of chains 20 to 29 (quarter 2)
     - 20
     - 2380.73 to 2409.25
     - met2

The west edge holds 265 pins on 2420 um, the east edge 65 and the south edge 197 on 2420 um. The north edge has none. Each pair's stub pins are spread over the height of its own road map rather than crowded at its channel's mouth, so their wires run along the west strip and enter the channel from both sides. The chains of quarters 1 and 2 end on the partitions' north edges, so their pins sit at the two south corners and their wires run up the west strip and the east margin. From the middle of the south edge they took the block's vertical channel.

Placement
---------

The top's logic covers under a fifth of the free core, so you place it at a target density of 0.55, which keeps it near its macros and pins. The placer is kept out of these places:

- the 20 um at each end of channel A, channel B and the write channel (soft blockages), so the wires that enter a channel find its mouth open,
- the column gap beside the west stack and the gaps inside both stacks (soft blockages), which are routing channels between SRAMs,
- the block's two channels (soft blockages), which are left to the candidates, the ghost bits and the clock trunk,
- the keep-out (hard blockage).

Every net that reaches two partitions on the south side and two on the north side (the vote broadcast, ``vote_start``, the configuration bus, the partitions' reset and ``scan_en``) is split by two buffers of its own before placement. One buffer is fenced into a 150 um wide box west of the block in the south band and drives quarters 0 and 3, and the other sits in a box in the north band and drives quarters 1 and 2. The split buffers are kept from repair, which would otherwise merge the copies back.

The readout is fenced into the corridor, without the keep-out, for the global placement. The fence holds the registers of ``u_readout``, ``u_merge``, ``u_record``, the hit buffers' valid masks and the window table (``u_config.table_*``), every logic cell whose register loads all lie in that set, and every logic cell whose inputs come at least half from cells already in the fence. The last rule takes in the register read-back mux of the window table, so only its 20 result bits leave the corridor. Without the fence the window table settled west of the block and the banks spread over the south band and channel A.

From release 2.1 the vote registers are fenced too, for the global placement, into two boxes west of the block: those of pairs 0 and 1 between the west stack and y 1500 um, near the south copy, and those of pairs 2 and 3 from y 1800 um to the block's top, near the north copy. Left free beside the spare islands and the reserved tracks, the registers of pair 0 settled at the east end of channel A, and their broadcast went round the west stack to the copies and took up to 0.8 ns more than the partitions' budget for the vote inputs (``runs/spares_skew.rst``).

The global placement runs timing-driven, but its own repair is not kept. That repair sizes and buffers at a rough placement, and at this die it added 41% of cell area in about 17,000 buffers, none of which could enter a fence. The fences are then released, and ``repair_design`` and ``repair_timing`` run on the legal placement, so their buffers go where their nets run.

The top's flops are swapped for scan flops before the first global placement and stitched by location after it into chains 40 to 54 (``clk``) and chain 55 (``reg_clk``). The signed-off layout has 15 chains of 426 or 427 flops and one of 89 (``build/tsp/place/chains.txt``).

Clock tree
----------

The partitions are clocked by a scripted H-tree from the south ``clk`` pin. The trunk leaves the pin north in the clock lane, passes the keep-out on its east side, jogs east in the south band to the bottom of the block's vertical channel and runs up that channel to the block's centre. From there a bar runs west and east along the horizontal channel to the middle of each partition column, and short drops reach the taps of the two partitions of that column. The keep-out is passed, never crossed.

The script places a clkbuf_16 at each corner of the path and at most every 350 um along it, which gives ten buffers in all.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place (um)
     - Drives
   * - ``htree_trunk6``
     - 1556.2, 10.9
     - lane, up to y 283
   * - ``htree_trunk5`` to ``htree_trunk3``
     - 1548, 282.9 to 832.3
     - lane, up to the jog at y 1107
   * - ``htree_trunk2``
     - 1548.4, 1107.0
     - jog east to x 1687.3
   * - ``htree_trunk1``, ``htree_trunk0``
     - 1687.3, 1107.0 and 1441.6
     - channel, up to the centre
   * - ``htree_centre``
     - 1682.2, 1773.4
     - bar, west and east
   * - ``htree_west``, ``htree_east``
     - 1348.3 and 2025.4, 1773.4
     - taps of quarters 0 and 1, and of quarters 2 and 3

The vertical run takes the widest met4 gap between supply straps in the channel, and the power grid leaves the lane and the horizontal channel's centre half-way between straps. The trunk nets carry a rule of double width and spacing, are marked as clock nets and are kept from repair.

The top's own loads are moved to a net of their own behind a root buffer at the pin, and the conventional tree is built on that net alone. The trunk is then not buffered again. From release 2.0 these loads are 1,862 flops and the 41 clock gates of the specification (section Clock gating (release 2.0)), which feed the other 4,829 flops and all 16 SRAM clock pins.

Each clock gate is placed at the centre of the sinks that it feeds, and the placer legalizes it there. The tree builder then builds a tree on each gate's output net first, and the top's tree afterwards. On the top's tree each gate is a sink whose insertion delay is the gate's own delay plus the tree behind it, so the builder taps the gate earlier by that much and balances the gated sinks against the free flops. In the current build the gates' clock pins arrive from 2.15 to 3.68 ns before the root is delayed: the window table's gate, with 1,280 flops behind it, earliest, and the SRAM ports' gates, each with one clock pin, latest. The mean arrival of the gated sinks was 3.845 ns against 3.821 ns for the free flops, and no gate's sinks were more than 0.23 ns from the free flops' mean. The script reports every gate's branch before and after the root delay (``build/tsp/htree/htree.log``).

The top's registers must see the clock when the partitions' registers do, or every path between the levels loses the difference on setup one way and on hold the other. Each partition's timing view carries its own tree as clock-tree paths, so the partitions' registers see the tap arrival plus that tree. After the conventional tree is built, the script measures the mean latency of the top's sinks, gated and free, and puts clkbuf_16 buffers ahead of the tree's root, one at a time, until the difference is less than half a buffer. In release 1.0's build the top's registers were 1.70 ns early, and eight buffers left 0.06 ns. In release 2.0's build they were 1.36 ns early, and seven buffers left them 0.09 ns late.

The figures below rest on placement parasitics and on the partition's views from its final database, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Tap arrival, late (ns)
     - 2.90
     - 1.16
   * - Spread of the four taps (ps)
     - under 1
     - under 1
   * - Latency of all clock pins, early to late (ns)
     - 4.63 to 5.31
     - 1.82 to 2.16
   * - Worst ghost setup slack (ns)
     - 3.15
     - 6.86
   * - Worst ghost hold slack (ns)
     - 3.66
     - 1.13
   * - Worst setup and hold slack into the partitions (ns)
     - 0.65, 1.55
     - 5.65, 0.61
   * - Worst setup and hold slack out of the partitions (ns)
     - 0.74, 1.33
     - 6.16, 0.24

The four taps arrive within 150 ps of each other at both corners, and the rising clock reaches every clock pin of the block within 0.68 ns at the slow corner, against the limit of 0.8 ns. The falling edge spreads over 0.96 ns, because the top's tree has unequal rise and fall delays, and that figure has not been judged against the limit yet. Each of the six ghost directions has 16 bits, all of which meet hold at the fast corner with OCV, so no partition needs delay at its ghost inputs with these views.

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

The supplies enter only at the ends of the met5 straps, where a 5 um pin on each end meets the die edge. The current build has 96 VDD and 96 VSS feeds. A drop computed from these feeds is the drop that the chip sees, and not the much smaller one of a grid fed along every strap.

The drop limit of 3% per rail is shared out between the levels, since a partition's drop adds to the top's at its pins. The top takes 2.0% (36 mV at 1.8 V) and each partition 0.9% (16 mV), which adds up to 2.9%. A met5 strap fed at both ends and loaded evenly drops I x R / 8 at its middle, where I is its share of the rail current and R its end-to-end resistance. For straps of one net at pitch p and width w over a die of width W and height H, with the met5 sheet resistance of 0.0285 ohm,

    drop = I_total x (p / H) x 0.0285 x W / (8 w).

For an estimated 0.59 W (0.33 A a rail), this is 15 mV, or 0.8%, for an even load. The load is not even, since the partitions draw most of the current in one quarter of the die, so the grid keeps about half of the top's share in hand. With the SRAMs at 6 mW each, each partition at its measured 11.3 mW (the busiest copy on the sustained workload, ``runs/power.rst``) and the top's logic at the typical corner with default activity, the grid analysis of the signed-off layout gives 8.13 mV (0.452%) on VDD and 7.95 mV (0.441%) on VSS. An earlier analysis with an assumed 110 mW per partition gave 27.3 mV (1.52%), so the grid has much more in hand than this section's first estimate.

Spare cells
-----------

From release 2.1 the top's base holds spare islands, so that a later fix can be made in the metal and via layers alone (``runs/spares_skew.rst``). The islands sit where the top's logic is and where register changes, the commonest late fixes, land. None sits in the keep-out or over the partitions, and none in the west strip, the column gap outside the response register's islands or the stack gaps, which are routing channels.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Cells
     - Islands
   * - logic
     - 1 sdfxtp_1, 2 nand2_1, 2 nor2_1, 2 inv_2, 1 and2_1, 1 or2_1, 1 mux2_1, 1 xor2_1, 1 a21oi_1, 1 o21ai_1, 1 buf_8, 1 buf_16 (15 cells)
     - register area 6, write channel 4, west of the block 3, south band 6, corridor 9, hit store 3, north band 3
   * - channel
     - as logic, with 2 buf_8 and 2 buf_16 (17 cells)
     - channel A 5, channel B 5
   * - response
     - 6 sdfxtp_1, 4 nand2_1, 4 nor2_1, 4 inv_2, 2 and2_1, 2 or2_1, 4 mux2_1, 1 xor2_1, 2 a21oi_1, 2 o21ai_1, 3 buf_8, 3 buf_16 (37 cells)
     - 2, in the column gap and west of the block beside ``u_config``'s response register

That gives 754 spare cells, about 2% of the top's cells, in 46 islands, with 56 spare flops. The places and recipes are in ``flow/spare_plan.txt``.

The flops are the design's scan flop. The 15 ``clk`` chains hold 6,675 flops, and the stitch cuts chains only between whole synchronizer units, so 56 spare flops keep every chain under the limit of 450 with room for a unit of three (448 and 449 flops in the layout runs). Twelve of them sit around the response register, where a new register bit is read.

The buffers are sized for a wire of 1 mm on met3, about 0.215 pF, since a metal-only fix cannot add a repeater. At ``ss_100C_1v60`` with a 0.3 ns input slew, a buf_16 drives that load with a 0.346 ns edge and a buf_8 with 0.533 ns, against the slew limit of 0.5 ns, while an sdfxtp_1 reaches the limit at 33 fF. A long wire therefore starts at a buf_16. It must also end at a strong buffer for the antenna rule. A 1 mm met3 wire has about 1,600 um2 of side area (0.8 um thick), which is 6,465 times the gate area of a nand2_1 input (0.2475 um2), while the rule allows 2,609 to 4,026 with a driver's diffusion of 0.0225 to 3.564 um2. Into a buf_8 (0.7425 um2) the ratio is 2,155 and into a buf_16 (1.485 um2) 1,077, both within the rule. Every channel island therefore holds two of each, and the response islands three of each.

The place stage creates every island before the first global placement and fixes it. Each island takes the rows nearest its place within a 30 um span, has its own tie cell with a free site on each side, and ties every input low. Outputs stay open. The flops have ``CLK`` on ``clk`` and ``SCE`` on ``scan_en``, so the stitch takes them into the chains and the tree clocks them with the other free flops. The gates and tie cells are kept from repair and sizing, the tie step skips the islands' tie cells, and the tree stage keeps the spare flops once their tree is built. ``make spares-map`` writes every spare with its type, island, place and connections from the routed database, and ``make spares-check`` compares the counts by type and island with the plan (``doc/checks.rst``).

Tracks for later wires
~~~~~~~~~~~~~~~~~~~~~~

A register change at the response register takes its set terms from the input stage in channels A and B, about 1 to 1.5 mm away, through the column gap. On release 2.0's routed top the narrowest point of that path had 2 free tracks on met2 to met4, both at the east end of channel A and in the gap between channel A and the response register. The routing therefore keeps a met3 band of 24 um along the middle of channel A and a met2 strip up the gap from channel A to 90 um past the write channel, and gives both back before the final database (``flow/tsp_reserve.tcl``). The band is that wide because the supply's via stacks from the met4 straps to the met1 rails put a met3 pad in every row under a strap, so that only about two met3 tracks a row stay free there, and 13 um left 12 free tracks at channel A's east end. The strip takes the widest stretch between the tap columns beside the road maps, 12.2 um, and a hard placement blockage keeps cells out of it, so its met2 tracks stay clear of cell pins and vias. Beside road map 2 the blockage is put in only after the global placement, so that legalization moves the few cells there and the rest of the placement stays, since a blockage there from the start changed the whole placement and left the routing with detours that broke the slew limit. Channel B, which had 51 free tracks or more in every window, gets no band. ``make tracks-check`` counts the free tracks in every window of the path on the routed database and fails under 16.

Running the stages
------------------

Each stage is a script in ``flow/`` for the layout tool (see ``tools/README.rst``). It reads the previous stage's database from ``STAGE_INPUT`` and writes its own database and DEF to ``STAGE_DIR``. The make targets of ``flow/tsp.mk`` set both, and ``BUILD_DIR`` for the partition's views and the netlist.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Stage
     - Writes
   * - ``floorplan-tsp``
     - ``tsp_floorplan.tcl``
     - outline, macros, keep-out, blockages, pins, taps
     - ``floorplan.odb``, ``floorplan.def``
   * - ``pdn-tsp``
     - ``tsp_pdn.tcl``
     - power grid, feed points, keep-out and connectivity checks
     - ``pdn.odb``, ``pdn.def``
   * - ``place-tsp``
     - ``tsp_place.tcl``
     - vote copies, fences, scan swap and stitching, placement, repair, timing at ss_100C_1v60
     - ``place.odb``, ``place.def``, ``place.v``, ``chains.txt``, ``timing.rpt``
   * - ``congestion-tsp``
     - ``tsp_congestion.tcl``
     - global route of the placed design with the router's reserve
     - ``congestion.rpt``
   * - ``htree-tsp``
     - ``tsp_htree.tcl``
     - H-tree, the top's tree, clock report at ss_100C_1v60
     - ``htree.odb``, ``htree.def``, ``clock_ss_100C_1v60.txt``
   * - ``clock-tsp``
     - ``tsp_clock_report.tcl``
     - tap arrivals and ghost paths at ff_n40C_1v95
     - ``clock_ff_n40C_1v95.txt``
   * - ``ir-tsp``
     - ``tsp_ir.tcl``
     - static drop from the edge feeds at the typical corner
     - ``VDD.voltage.csv``, ``VSS.voltage.csv``, ``power.rpt``
   * - ``picture-tsp``
     - ``tsp_picture.tcl``
     - pictures of the placed top, plain and with the congestion markers
     - ``tsp_placed.png``, ``tsp_congestion.png``
   * - ``check-tsp``
     - ``scripts/check_floorplan.tcl``
     - floorplan and scan targets of the placed top
     -
   * - ``early-tsp``
     - sign-off
     - early sign-off on the placed DEF
     - ``build/signoff_early_tsp``

A session reads one corner only (``CORNER``, with ``CORNER_LIB`` for the cells), so a fast view never takes a slow clock-to-output. ``ir-tsp`` takes the partition's power from ``QUARTER_POWER_MW`` (10.93 mW by default, release 2.2's partition sign-off figure of 10.921 mW rounded up).

Results of the current build
----------------------------

The build used the partition's abstract and views of 627.90 x 508.64 um. Figures after placement rest on placement parasitics with ideal clocks, and the routed figures on extracted parasitics with the partition's timing views. The routing record (``runs/tsp_routing.rst``) gives the flat figures and how they were reached.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 2420 x 2420 um (5.86 mm2), 2400 x 2400 um (5.76 mm2)
   * - Placed cells (without taps), area
     - 41,564 cells, 0.436 mm2
   * - Utilization of the core outside the macros, placed
     - 16.9%
   * - Cells, taps and macros over the core, placed
     - 63.5%
   * - Taps
     - 33,264
   * - Worst setup and hold slack after placement, ideal clocks
     - 0.70 ns, 0.50 ns
   * - Global-route overflow after placement, and after repair at global route
     - 0, 0
   * - Routed cells (without taps, diodes and fillers), area
     - 43,556 cells, 0.452 mm2
   * - Routed setup slack at ss_100C_1v60, hold slack at ff_n40C_1v95
     - 0.354 ns, 0.107 ns
   * - Router and antenna violations
     - 0, 0
   * - Runtime from floorplan to GDS on 8 threads
     - about 3 minutes
