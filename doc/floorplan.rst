Mattole-GRS floorplan
=====================

The block is a rectangle 1.3 times as wide as it is high. Its north part holds
the four lanes in a row, lane 0 at the west, and its south part is a band of
top-level logic with the tile fetch in it. The hub abuts the whole south edge.
Every partition is placed R0, and neighbouring partitions are 12 um apart.

The outline figures below are derived from the synthesized netlists by
``flow/outline.py`` and change with the RTL. The numbers in this document are
those of the netlists at U = 8 given under "Results".

Outline
-------

Areas
~~~~~

The area of a level is the sum of the LEF sizes of the standard cells and
macros in its synthesized netlist, with two additions that the floorplan makes
before placement. Every ``DFFHQN`` flop is counted at the size of its ``SDFH``
scan twin (0.073 um2 more a flop), and the taps are counted at one cell every
25 um of each row and one at each row's end, with the row taken as the side of
a square core. Clock buffers and repair buffers come later and are covered by
the utilization targets.

.. list-table:: Targets
   :header-rows: 1

   * - quantity
     - value
   * - lane utilization, cells and macros over the core
     - 62%
   * - tile fetch utilization
     - 61%
   * - top utilization, cells and error row SRAMs over the band beside the
       tile fetch and the ingress strip
     - 32%
   * - die aspect, width over height
     - 1.3
   * - channel between partitions
     - 12 um
   * - partition core margin
     - 1.08 um
   * - top margin
     - 2.16 um

Shape of the die
~~~~~~~~~~~~~~~~

The lane is w wide and h high, the tile fetch w\ :sub:`f` wide and
h\ :sub:`f` high, and the band b high. The band holds the tile fetch over the
ingress strip of 5.4 um, which keeps the source ingress registers next to the
source pins. With A the area of a level, the die is W wide and H high, where

.. math::

   (w - 2.16)(h - 2.16) = \frac{A_{lane}}{0.62 - t_{lane}}, \qquad
   (w_f - 2.16)(h_f - 2.16) = \frac{A_{fetch}}{0.61 - t_{fetch}}, \qquad
   b = h_f + 5.4

where t is the taps' share of the core, 0.108 um x (1/25 um + 1/s) for a core
of side s (about 0.6%).

   W = 4 w + 3 \cdot 12 + 2 \cdot 2.16, \qquad
   H = h + 11.88 + b + 2 \cdot 2.16, \qquad
   W = 1.3 H

The channel between the band and the lanes is 11.88 um, the most whole pairs
of rows within 12 um, so that the top's rows fill the core. These six
relations leave one free quantity. It is fixed by the top's
utilization: the top's own cells (A\ :sub:`top`) and the two error row SRAMs
(2 x 16.72 x 84 um) over the band beside the tile fetch and the strip under
it,

.. math::

   \frac{A_{top} + 2809}{(W - 4.32 - 24 - w_f)\, b + 5.4\, w_f} = 0.32

A wider lane makes the die wider and the band taller, and the band's
utilization falls, so the lane's width is found by bisection. Widths are then
rounded up to 0.432 um (sites and M5 tracks), heights to 0.54 um (a pair of
rows), and the band to the nearest 0.54 um. The die comes out within 0.002 of
1.3:1.

The top's utilization is low on purpose. The band is as high as the tile
fetch plus the strip, and the tile fetch routes only when the row channel
between its two rows of macros is tall enough (see "Tile fetch"). At 45% the tile
fetch was 109.6 um high and overflowed in global routing. At 33%, with the
outline sized before the scan swap, it was 123.1 um high and routed. At 32%
it is 122.6 um high and 130.9 um wide, still at 61%.

Both partitions are solved together from both netlists, so each one's outline
step reads the other's netlist. The top's cell area is not known until the
partitions' views exist, so it is a setting (``TOP_CELL_AREA``, 3,470 um2 from
the top's synthesis at U = 8). The top's outline step reports the band's real
utilization and warns when it is more than 5 points off the target.

Band
~~~~

The band's west part must hold the two error row SRAMs, the 21.6 um channel
between them that holds the error row logic, and a strip of 10.8 um for the
AHB-Lite register block, the reset synchronizers and the crossings. That is
2 x 16.72 + 21.6 + 10.8 = 65.84 um, and with the top margin and the 12 um
channel to the tile fetch the tile fetch may not start west of 80.0 um. It is
centred in the die where that leaves room, and moved east to the limit where
it does not, and its x is rounded up to the 0.432 um grid. At U = 8 the
centred tile fetch would start at (308.448 - 130.896) / 2 = 88.776 um and
stands at 88.992 um. The band's west part is then 74.832 um wide and its
east part 74.40 um. The east part holds the deskew, the packer and the
output FIFO.

The tile fetch's clock pin is placed on the die's centre line, under the
H-tree root (see the clock tree description). That is x = 65.244 um in the
tile fetch, over bank 1 and 1.0 um west of channel B (see "Tile fetch").

Results
~~~~~~~

.. list-table:: Outlines at U = 8
   :header-rows: 1

   * - level
     - cells
     - cell area
     - scan swap
     - macro area
     - die
     - utilization at the floorplan
   * - ``grs_lane``
     - 19,874
     - 2,756 um2
     - +281 um2
     - 562 um2
     - 66.96 x 92.88 um
     - 61.8%
   * - ``grs_tile_fetch``
     - 19,999
     - 2,804 um2
     - +252 um2
     - 6,320 um2
     - 130.90 x 122.58 um
     - 61.0%
   * - ``grs_top``
     -
     - 3,474 um2
     -
     - 2,809 um2 (SRAMs)
     - 308.45 x 237.06 um
     - 31.7% of the band

The utilization at the floorplan counts the scan flops and taps. The die is
1.301:1. The band is 127.98 um high, and the channel between the band and the
lanes runs from 130.14 to 141.984 um.

Placement puts a partition onto the tracks of its pins, which on M4 and M5
lie on a 48 nm grid with the same offset in the partitions and the top. The
outline therefore gives each partition's origin on that grid: the lanes'
y snaps down from 142.02 to 141.984 um, so that they end 36 nm inside the
north core edge, and the tile fetch's y snaps up from 7.56 to 7.584 um. The
H-tree is planned at these places, and the floorplan rules find every
partition inside the core (run r19).

Partitions
----------

Lane
~~~~

The lane's clock pin is at the middle of its south edge, where the H-tree taps
it. The two row store register files (``fakeregfile_128x64``, 8.36 x 33.6 um) stand
back to back in the middle of the north core edge, the west one R0 and the east
one MY, so that the pins of each face one half of the line units. The east and
west edges stay free for the error pins.

.. list-table:: Lane pins
   :header-rows: 1

   * - edge
     - layer
     - pins, west to east or south to north
   * - south
     - M5
     - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, ``rst_n``,
       ``link_valid``, ``link_kind``, ``link_data``, ``link_credit`` in the
       west half, ``clk`` at the middle, ``flow_start``, ``flow_advance``,
       ``flow_ready``, ``pix_data`` in the east half
   * - west
     - M4
     - ``err_in_valid``, ``err_in_data``
   * - east
     - M4
     - ``err_out_valid``, ``err_out_data``

The error pins of both edges lie at the same heights, centred on the lane's
mid-height, so that lane k's outputs face lane k + 1's inputs across the
channel.

Tile fetch
~~~~~~~~~~

The nine ``fakeram_256x64`` (16.72 x 42 um) stand in two rows, one hanging
from the north core edge and one on the south core edge. Between the rows
runs the row channel, across the whole partition (y 43.10 to 79.49 um in run
r14, 36.38 um high). The macros block M1 to M4, so every wire that crosses a
column of macros passes through the row channel. Columns of macros from edge
to edge, the plan's first layout, left only the strips above and below them
for wires that cross the partition. M5 is free over the macros, so the pins
of the north and south edges reach the row channel over them.

The copy table is the SRAM that is written from the ``cfg_table_*`` ports. It
stands in the north row at the west edge, MY, above the configuration pins.
The eight staging banks form four columns, bank b in the north row and bank
b + 4 below it in the south row, because both take the same 64-bit quarter
of a written beat. The columns stand back to back in pairs, so that each
macro's pins face a column channel. Each column channel is divided by the
row channel into a north and a south pocket.

.. list-table:: Tile fetch columns, west to east, run r14
   :header-rows: 1

   * - column
     - x (um)
     - north row, south row
     - orientation
   * - 1
     - 1.08 to 17.80
     - copy table, logic
     - MY
   * - channel A
     - 17.80 to 32.81
     - logic
     -
   * - 2, 3
     - 32.81 to 66.25
     - banks 0 and 1, banks 4 and 5
     - R0, MY
   * - channel B
     - 66.25 to 86.29
     - logic
     -
   * - 4, 5
     - 86.29 to 119.73
     - banks 2 and 3, banks 6 and 7
     - R0, MY
   * - channel C
     - 119.73 to 129.82
     - logic
     -

The column channels share the 45.14 um that the five columns leave in the
ratio 3 : 4 : 2 of the macros whose pins face them. A and B are rounded down
to the site, and C takes the rest. Every macro is placed with
``place_macro``, which puts its pins on the routing tracks, because the
router finds no way into a pin that lies between tracks.

The placer is free within the channels, apart from the port registers and
the blockage described below. In run r14, with the link pins on the east
edge, the walker stood in column 1's part of the row channel and in channel
A's north pocket, the descriptor builders mostly in the row channel, and the
active lists along the row channel, in channel B's south pocket and in
column 1's south part.

The source pins are spread along the whole south edge, and in run r14, 134
of the 256 ``src_data`` pins lie under a south bank. Their port registers
stand in the row channel just above the south row, about 47 um from their
pins, and the others stand at their pins. The inputs under the banks meet
setup at SS by at least 24.1 ps and the others by at least 12.5 ps.

Every lane reads every staging bank, so the lanes' senders stand in the row
channel. Each lane's link pins stand on the north edge over one staging bank
of the north row, lane k over bank k, so that lanes 1 and 2 have theirs under
them and lanes 0 and 3 toward them. The wires reach the row channel on M5
over the banks. With lane 0's pins over the copy table instead, and the
other lanes' over banks 0, 2 and 3, the global route overflowed more (see
the trials below).

.. list-table:: Tile fetch pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - north
     - M5
     - ``link0_*`` to ``link3_*`` over banks 0 to 3, ``clk`` under the H-tree
       root
   * - east
     -
     - none
   * - west
     - M4
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``cfg_*``, ``sts_*``, below the copy table
   * - south
     - M5
     - ``src_data``, ``src_valid``, ``src_last``, ``src_first``, ``src_ready``

Within a lane's group the pins run ``valid``, ``kind``, ``data`` and
``credit`` from west to east, with the bits ascending, 68 pins a lane. They
are spread evenly over the free M5 tracks of a window that lies 0.5 um inside
the bank's sides. A track is free if it lies at least 0.096 um from the
centre line of every M5 strap. The clock pin stands over bank 1, so that
bank's window is measured from 1.0 um west of the clock pin instead of from
the bank's east side. The pin script stops when a window holds fewer free
tracks than its lane's pins.

.. list-table:: Link pins on the north edge (y 122.58 um), run r49
   :header-rows: 1

   * - pins
     - over
     - x in the tile fetch
   * - ``link0_*``
     - bank 0
     - 33.4 to 48.9 um
   * - ``link1_*``
     - bank 1
     - 50.1 to 63.7 um
   * - ``link2_*``
     - bank 2
     - 86.9 to 102.4 um
   * - ``link3_*``
     - bank 3
     - 103.6 to 119.1 um

The floorplan rules check fails a link pin that is not on M5 or not over a
macro of the north row, lane groups that overlap or are not in order from
west to east, another north pin among a group's pins, and a group that does
not overlap its lane where the lane stands over the tile fetch (lanes 1 and
2). It does not count the pins of a group, and it does not hold a group to
its own bank.

A port register whose pin lies behind a macro is placed straight across the
macro, on the row channel's side, together with the cells between it and its
pin: the port buffer, and on an output up to a buffer and an inverter that
synthesis leaves there. The link registers thus stand on the row channel's
north side under their pins. These registers are held at their spots
(``FIRM``) through the first global placement and then released to
legalization. In run r49, 271 output and 158 input port registers are held
in this way. Moved to their spots only after the first placement (run r36),
the link registers had drawn their logic into the pockets between the north
macros, whose mouths then overflowed.

Channel B's south pocket, between banks 5 and 6, has a soft blockage, so that
only repair and legalization put cells there. With the link registers held on
the row channel's north side, the placer filled that pocket with logic of the
row channel, and the nets between the two overflowed the pocket's mouth. The
other trials of run r49 overflowed more:

.. list-table:: Tile fetch trials, global route after placement, run r49
   :header-rows: 1

   * - trial
     - overflow
   * - channel B's south pocket blocked (the built layout)
     - 2 tracks
   * - no blockage
     - 274 tracks
   * - channel B's north pocket blocked
     - 1,554 tracks after the clock tree
   * - both pockets of channel B blocked
     - 1,645 tracks, at channel C's north pocket
   * - lane 0's pins over the copy table, lanes 1 to 3 over banks 0, 2 and 3
     - 1,805 tracks, at channel B's north mouth
   * - a 3 um halo round the macros
     - 1,784 tracks

The clock pin lies over bank 1 (see "Band"), so its input buffer cannot stand
under it. In run r14 the buffer stands in the row channel, 48.6 um below the
pin, with the root of the partition's tree beside it.

The tile fetch's global routing holds back 15% of each layer's tracks
(``ROUTING_ADJUSTMENT``) instead of the flow's 25%, because all the crossing
wires share the row channel.

After the repair on global routes the route stage routes the whole design
globally again. The incremental route patches only the repaired nets, with no
rounds against congestion, and in the tile fetch of run r49 it left 168
tracks of overflow where the first route had 3. The tile fetch's route still
ends with 2 tracks of overflow, so its settings let detailed routing start
on it (``ALLOW_ROUTE_OVERFLOW``). Release 1.1's tile fetch, with the link pins
on the east edge, ended its global route with 4 tracks and 85 after repair
(run r41).

.. list-table:: Routing of the tile fetch, runs r49 and r14
   :header-rows: 1

   * - step
     - run r49, link pins on the north edge
     - run r14, link pins on the east edge
   * - global routing, after its iterations
     - 3 tracks
     - 89 tracks on 74 gcell edges, the tightest area at channel B's south
       mouth (124% of what detailed routing can fill), from 41,367 on the
       first routes
   * - global routing, after repair
     - 2 tracks, at channel B's north mouth, with the whole design routed
       again
     - 122 tracks on 94 gcell edges, all within the tracks held back. Of the
       70 gcells listed, 50 lie in channel B's south pocket, 11 where that
       pocket meets the south core margin and 4 in the row channel.
   * - detailed routing
     - 0 faults
     - 8 shorts on M2 at cells' pins, 7 in the row channel and one in
       channel B's south pocket
   * - after the ECO stage
     - 0 faults
     - 0 router violations, 0 opens, also at sign-off

Top
---

The lanes stand along the north edge, 2.16 um inside the die, 12 um apart. The
tile fetch stands in the band above the ingress strip, 11.88 um below the
lanes, centred or as far east as the band's west part needs (see "Band"). The
error row SRAMs stand in the west part of the band below lane 0's error
input, the first MY against the west core edge and the second R0 21.6 um east
of it, so that their pins face each other across the channel that holds the
error row logic. The SRAMs are centred in the band's height.

The top has rows in the band and in the channel between the band and the
lanes. That channel holds the H-tree's buffers and the repeaters of the lane
links, but no logic. Rows above it are removed, so no top-level cell is
placed between the lanes, and the channels there carry wires alone. The
channel gets a soft blockage after the first global placement, and logic
found there is placed again with the channel's buffers held. With the
blockage in place from the start, the link repeaters went round the tile
fetch through the ingress strip. At each later legalization the buffers and
inverters in the channel are held where they stand, and only other cells are
moved out. Long nets are estimated on M6 and M7, on which the
inter-partition buses run.

The links rise from the tile fetch's north edge into the channel between the
band and the lanes, and reach the lanes' link pins in the west halves of
their south edges. Lane 2's links cross the channel almost straight. Those
of lanes 0 and 1 run west along the channel and those of lane 3 east. The
table counts the ``data``, ``valid`` and ``kind`` nets, 67 a lane, from the
tile fetch's pin to the lane's on the top's final DEF
(``flow/link_report.py``). The links' timing against the top's share of the
cycle is given in "Mattole-GRS timing", "Partition ports".

.. list-table:: Links at the top, runs r53, r49 and r14
   :header-rows: 1

   * - lane
     - routed length, r53
     - repeaters, r53
     - routed length, r49
     - repeaters, r49
     - routed length, r14
     - repeaters, r14
   * - 0
     - 116.4 to 131.7 um
     - 198
     - 117.3 to 138.1 um
     - 206
     - 274 to 390 um
     - 360, 3 to 9 a net
   * - 1
     - 52.8 to 69.2 um
     - 104
     - 52.1 to 69.5 um
     - 99
     - 186 to 237 um
     - 260, 3 to 6 a net
   * - 2
     - 12.0 to 22.9 um
     - 0
     - 12.0 to 22.9 um
     - 0
     - 97 to 148 um
     - 167, 1 to 4 a net
   * - 3
     - 63.2 to 75.3 um
     - 157
     - 63.5 to 85.1 um
     - 159
     - 89 to 113 um
     - 74, 1 to 3 a net

In run r56 (release 1.1.2, whose top is laid out again with the same
partitions) the links take 431 repeaters and 18,767 um of wire, lane 0's
from 118.5 to 138.3 um, in run r53 (release 1.1.1) 459 and 18,114 um, and
in run r49 (release 1.1) 464 and 18,214 um. Release 1.1's first layouts (run r41),
with the link pins on the east edge and counted in the same way, had 887
repeaters and 48,799 um, lane 0's links from 273.6 to 396.9 um and lane 3's
from 89.1 to 109.0 um. Run r14's figures, also of east edge pins, include
the credit nets, 68 a lane. There the links rose through the 12 um side
channel between the tile fetch and the band's east part, and of their 861
repeaters 386 stood in the channel between the band and the lanes and 227
in the side channel.

The top's global route overflows by 3 tracks, and by 10 after repair, in
run r56 (run r53: 11 and 15; run r49: 18 and 31; run r41: 2 and 4). The
overflow after repair is all horizontal, one track on each of 10 gcells
along the tile fetch's east edge (x 217.7 to 220.0 um, y 112.3 to
128.8 um; in run r53 13 gcells at x 210 to 220 um, y 114 to 134 um), where lane 3's links
turn east beside the repeater chains of ``pix_data`` nets to the deskew
stages. In run r49 it lay at the tile fetch's two north corners (x 88 to 94
um and 219 to 227 um). The top's settings therefore let detailed routing
start on the overflow (``ALLOW_ROUTE_OVERFLOW``), and in runs r49, r53 and
r56 it ended with 0 faults.

The clock trunk from the top's ``clk`` pin rises on M7 in the side channel
east of the tile fetch, 5.3 um from it in run r14, to the channel between the
band and the lanes, and runs west on M6 to the H-tree root, through the two
repeaters that cut it into wires of at most 80 um (see the clock tree
description).

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - south
     - M5
     - the order of ``flow/pin_order_south.txt``, the source pins spread
       under the tile fetch, ``clk`` between the tile fetch and the east
       part, the exposure pins under the east part
   * - west
     - M4
     - ``hclk``, ``hresetn``, the AHB-Lite ports, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, within the band's height

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - use
     - width
     - pitch
   * - all
     - M1, M2
     - horizontal
     - rails on the rows
     - 0.018 um
     - 0.54 um
   * - all
     - M3
     - vertical
     - straps, joined to M2
     - 0.09 um
     - 5.4 um
   * - all
     - M5
     - vertical
     - straps, joined to M2 and to the macros' M4 bars
     - 0.12 um
     - 4.32 um
   * - top
     - M6
     - horizontal
     - straps over the band and the partitions, none along the tile fetch's
       north edge
     - 0.288 um
     - 5.4 um
   * - top
     - M7
     - vertical
     - straps
     - 0.544 um
     - 10.8 um
   * - top
     - M8, M9
     - horizontal, vertical
     - straps, supply pins on M9
     - 1.6 um
     - 21.6 um

The M3 and M5 straps are parallel, so both are joined to the rails on M2.
The partitions' supply pins are their M5 straps, which the top's M6 straps
join.

In the partitions the pin-dense cells, the AO and OA cells of six inputs and
more, stand clear of the M3 strap pairs. Under a pair the two straps and the
rails' vias up to them take the M2 and M3 room through which such a cell's
pins are reached. Every router fault that the first detailed route left in
the partitions of runs r29 and r31 lay under a pair, in a cluster of these
cells. Placement therefore moves each such cell that overlaps a pair, or
stands within a site of it, to the nearer side and legalizes again, in up to
three passes. The legalizer puts some back: about 100 cells stay on a pair in
the lane and 140 in the tile fetch, against 355 and 653 before. The same
cells keep one free site on each side. With both, every partition routed
without a fault in the router's first call (run r31).

The M6 straps are offset so that the band's top edge, which is the tile
fetch's north edge, lies midway between two straps, 2.7 um from each. The
H-tree's tap wire reaches the tile fetch's ``clk`` pin on M6 along that edge
and drops to the pin there (y 130.13 um in run r14). On its way east from
the branch buffer it passes over the link pins of lanes 0 and 1, which stand
on the same edge. A strap along the edge once shorted the vias of the link
pins of the plan's first layout. In run r49 the top routed with no router
fault.

The vias from M6 to M7 are cut at a pitch of 0.078 um and those from M8 to M9
at 0.114 um, because the default pitch breaks the via spacing rules. M8 and M9
get a resistance of 8.4 and 8.9 mohm/um, which the platform's values lack.

Scan
----

After the floorplan every ``DFFHQN`` flop is swapped for the ``SDFH`` flop of
the same drive and threshold, whose scan enable is ``scan_en``. ``SDFH`` stores
what ``DFFHQN`` stores, so the function does not change. Flops with an
asynchronous set or reset, which only the reset synchronizers have, stay out
of scan.

The chains are stitched after the first global placement. The flops of each
clock are cut into slabs of equal counts along the edge of the scan ports, one
slab a chain. A chain leaves its ``scan_in`` pin, snakes away from the edge
through one half of its slab in bands of 10 um, and comes back through the
other half, so that it starts and ends at the flops nearest its ports. The
last flop drives ``scan_out`` through a buffer. The stages of each synchronizer
(``sync_cell``, ``reset_sync``) stay together and in order, so a first stage
never ends a chain and drives only its own second stage. ``scan_en`` gets its
buffer tree in the electrical repair after the stitch.

.. list-table:: Chains at U = 8, run r53 (the longest of each group)
   :header-rows: 1

   * - level
     - clock
     - ports
     - flops a chain
   * - ``grs_lane``
     - ``clk``
     - ``scan_in[3:0]``
     - 964
   * - ``grs_tile_fetch``
     - ``clk``
     - ``scan_in[3:0]``
     - 865
   * - ``grs_top``
     - ``clk``
     - ``scan_in[23:20]``
     - 1,786
   * - ``grs_top``
     - ``hclk``
     - ``scan_in[24]``
     - 252

No chain may hold more than 2,500 flops. The top's ports ``scan_in[19:0]`` and
``scan_out[19:0]`` carry the partitions' chains and are joined to them in the
RTL.

Layout pictures
---------------

Each level's final layout is drawn by ``flow/picture.tcl`` from its DEF at the
end of the GDS stage. ``make pictures`` draws every level again from the
layouts in the build folder and copies the pictures into ``doc/``. The
pictures below are generated in this way from run r53's clean build, and
the top's again from run r56's by ``make LEVEL=grs_top picture``. Their
partitions are those of run r49 and r50 (the same GDS digests), and so are
their pictures, byte for byte.

The partitions appear at the top as their abstract views, so their own cells,
memories and clock trees are shown in their own pictures. The top's power
grid is left out, because its straps on M6 to M9 would cover the partitions.
In the partitions the grid is thinned to its VDD straps on M5. Each register
clock tree is drawn from its clock pin down to its leaf buffers, and the leaf
nets are left out to keep the placement visible.

.. list-table:: Colours
   :header-rows: 1

   * - colour
     - objects
   * - dark green, with the instance name
     - partitions (``u_lane_0`` to ``u_lane_3``, ``u_tile_fetch``)
   * - purple, with the instance name
     - SRAM macros
   * - yellow
     - the top's H-tree, its nets (``htree_*``) on M6 and M7 and its buffers
   * - light green
     - register clock trees: the clock pin's net, the padding buffers
       (``clock_pad_*``), the tree's buffers (``clkbuf_*``) and the nets above
       the leaves
   * - grey outlines
     - standard cells, fill and taps left out
   * - red
     - VDD straps on M5, in the partitions only

.. figure:: layout.png
   :width: 100%

   ``grs_top`` in run r56, generated by ``make LEVEL=grs_top picture``.

.. figure:: layout_lane.png
   :width: 60%

   ``grs_lane`` in runs r49 and r53, generated by ``make pictures``.

.. figure:: layout_tile_fetch.png
   :width: 80%

   ``grs_tile_fetch`` in runs r49 and r53, generated by ``make pictures``.
