Mattole-GRS floorplan
=====================

The block is a rectangle whose north part holds the four lanes in a row, lane 0
at the west, and whose south part is a band of top-level logic with the tile
fetch in its middle. The hub abuts the whole south edge. Every partition is
placed R0, and neighbouring partitions are 12 um apart.

The outline figures below are derived from the synthesized netlists by
``flow/outline.py`` and change with the RTL. The numbers in this document are
those of the netlists at U = 8 given under "Results".

Outline
-------

Areas
~~~~~

The area of a level is the sum of the LEF sizes of the standard cells and
macros in its synthesized netlist. Scan flops, taps and repair buffers are
added later and are covered by the utilization targets, which are 62% for the
lanes and 61% for the tile fetch (cells and macros over the core).

Band
~~~~

The band's height is set by the error row SRAMs (``fakeram_256x128``, 84 um
tall) with a margin of 5.4 um above and below them, rounded up to a pair of
rows, which gives 95.04 um. The top's source ingress is a row of registers
along the south edge under the tile fetch, in a strip of 5.4 um, so the tile
fetch is 89.64 um tall. Its width follows from its area at 61%, and is at
least that of its five macro columns and three 14 um channels.

The band must also hold, on either side of the tile fetch, the two SRAMs
(16.72 um each), the 21.6 um channel between them and two 12 um channels, and
a 12 um channel to the tile fetch. The least band width is therefore the tile
fetch's width plus 2 x 91.04 um plus the top's margins of 2.16 um.

Lanes and die
~~~~~~~~~~~~~

The die is W wide and H high, with

.. math::

   W = 4 w + 3 \cdot 12 + 2 \cdot 2.16, \qquad
   H = h + 12 + 95.04 + 2 \cdot 2.16, \qquad
   (w - 2.16)(h - 2.16) = A / 0.62

where w and h are the lane's width and height, A its area, and 1.08 um its
core margin. The lane's width is chosen so that W = 1.3 H. Where the band needs
more width than that gives, the lanes widen to span the band's least width and
the die's aspect follows from their height. Widths are rounded up to 0.432 um
(sites and M5 tracks) and heights to 0.54 um (a pair of rows).

Results
~~~~~~~

.. list-table:: Outlines at U = 8
   :header-rows: 1

   * - level
     - cells
     - cell area
     - macro area
     - die
     - utilization
   * - ``grs_lane``
     - 19,895
     - 2,759 um2
     - 562 um2
     - 80.78 x 70.74 um
     - 61.6%
   * - ``grs_tile_fetch``
     - 21,317
     - 2,934 um2
     - 6,320 um2
     - 175.82 x 89.64 um
     - 60.9%
   * - ``grs_top``
     - 21,344
     - 3,472 um2
     - 2,809 um2 (SRAMs)
     - 363.74 x 182.52 um
     - 39.0% of the band

At U = 8 a lane holds about 20,000 cells, well below the 50,000 of the first
cut, so the band sets the die's width and the die is 1.99:1. Holding 1.3:1
would leave the lanes at about 25% utilization.

Partitions
----------

Lane
~~~~

The two row store register files (``fakeregfile_128x64``, 8.36 x 33.6 um) stand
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
       ``link_valid``, ``link_kind``, ``link_data``, ``link_credit``, ``clk``,
       ``flow_start``, ``flow_advance``, ``flow_ready``, ``pix_data``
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

The nine ``fakeram_256x64`` (16.72 x 42 um) hang from the north core edge,
under the link pins. The copy table is the SRAM that is written from the
``cfg_table_*`` ports, and stands alone at the west edge, MY, beside the
configuration pins. The eight staging banks form four columns of two, placed
back to back in pairs, so that each column's pins face a channel of logic.

.. list-table:: Tile fetch columns, west to east
   :header-rows: 1

   * - column
     - contents
     - orientation
   * - 1
     - copy table
     - MY
   * - channel
     - configuration, walker, bank writes
     -
   * - 2, 3
     - banks 0 and 1, banks 2 and 3
     - R0, MY
   * - channel
     - bank reads, descriptors, links 0 to 3
     -
   * - 4, 5
     - banks 4 and 5, banks 6 and 7
     - R0, MY
   * - channel
     - bank reads, links
     -

The three channels share the width that the macros leave. Rows under the
macro columns run the whole width.

.. list-table:: Tile fetch pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - north
     - M5
     - ``link0_*`` to ``link3_*``, each in its own quarter of the edge, and
       ``clk`` in the middle
   * - west
     - M4
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``cfg_*``, ``sts_*``
   * - south
     - M5
     - ``src_data``, ``src_valid``, ``src_last``, ``src_first``, ``src_ready``

Top
---

The lanes stand along the north edge, 2.16 um inside the die, 12 um apart. The
tile fetch is centred in the band, above the ingress strip, and 12 um below
the lanes. The error row SRAMs stand in the west part of the band below lane
0's error input, the first MY against the west core edge and the second R0
21.6 um east of it, so that their pins face each other across the channel
that holds the error row logic. The SRAMs are centred in the band's height.

The top has rows only in the band. Rows above it are removed, so no top-level
cell is placed between the lanes, and the channels there carry wires alone.
Long nets are estimated on M6 and M7, on which the inter-partition buses run.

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
     - straps over the band and the partitions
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

The M3 and M5 straps are parallel, so both are joined to the rails on M2. The
partitions' supply pins are their M5 straps, which the top's M6 straps join.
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

.. list-table:: Chains at U = 8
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
     - 884
   * - ``grs_top``
     - ``clk``
     - ``scan_in[23:20]``
     - 1,786
   * - ``grs_top``
     - ``hclk``
     - ``scan_in[24]``
     - 251

No chain may hold more than 2,500 flops. The top's ports ``scan_in[19:0]`` and
``scan_out[19:0]`` carry the partitions' chains and are joined to them in the
RTL.
