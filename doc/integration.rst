Integration notes
=================

Mattole-GRS is delivered as one hard block for each optical head. These notes
list what the parent chip and the hub must provide, and what the block
assumes of them.

Placement and abutment
----------------------

The block is 308.448 x 237.06 um. The hub abuts its whole south edge. The
AHB-Lite port, both resets, ``test_mode``, ``scan_en`` and the scan ports are
on the west edge, within the height of the band.

The block routes signals up to M7 and uses M8 and M9 for its own power grid.
Its LEF view blocks every layer that it uses over the whole block, so the
parent must not route over the block on M1 to M9, and it reaches the block
only at the pins. The supply pins are the block's M9 straps.

South pin order
---------------

The south pins are on M5 at the die's edge. Their order is frozen with the
hub and written once, west to east, in ``flow/pin_order_south.txt``, which
the pin placement reads. The hub's order is the source bits ascending from
west to east, then the exposure lanes 0 to 3. At U = 8, exposure lane k is
``exp_data[32k + 31:32k]``, the output of the block's lane k, so the map
from the hub's order to the block's pins is one to one and keeps the order.

.. list-table:: South pins, west to east, runs r21 and r29 (the same positions)
   :header-rows: 1

   * - positions
     - pins
     - hub's group
     - x of the first and last pin
   * - 1 to 256
     - ``src_tdata[0]`` to ``src_tdata[255]``
     - source bits 0 to 255
     - 89.244 to 217.644 um
   * - 257 to 260
     - ``src_tvalid``, ``src_tlast``, ``src_tuser``, ``src_tready``
     - source stream control
     - 218.124 to 219.660 um
   * - 261
     - ``clk``
     - core clock
     - 225.900 um
   * - 262 to 293
     - ``exp_data[0]`` to ``exp_data[31]``
     - exposure lane 0
     - 232.188 to 249.756 um
   * - 294 to 325
     - ``exp_data[32]`` to ``exp_data[63]``
     - exposure lane 1
     - 250.332 to 267.948 um
   * - 326 to 357
     - ``exp_data[64]`` to ``exp_data[95]``
     - exposure lane 2
     - 268.524 to 286.140 um
   * - 358 to 389
     - ``exp_data[96]`` to ``exp_data[127]``
     - exposure lane 3
     - 286.716 to 304.284 um
   * - 390 to 392
     - ``exp_valid``, ``exp_last``, ``exp_ready``
     - exposure stream control
     - 304.860 to 306.012 um

The pins stand at least 0.48 um apart. Their positions come from the
floorplan and change only with the outline, but their order does not.

Clocks
------

``clk`` enters on the south edge and ``hclk`` on the west edge. The two clocks
are asynchronous, and every path between them in the block goes through a
synchronizer or a held-data handshake.

The source and exposure stream budgets (300 ps input delay and 270 ps output
delay at the slow corner) count from the mean clock arrival at the top's own
registers, not from the ``clk`` pin; the partitions' registers are not
counted. This is the reference that the sign-off command's helper picks in
the top's constraints, since the partitions are views without registers
there, and the flat timing check uses the same one (the top register nearest
that mean). The hub must therefore clock its own boundary registers at that
mean, within the arrival window of the top's registers behind the stream
ports, which the block reports for each corner, measured on the final
layout. The figures below are from run r56, release 1.1.2's build, in ps
from the block's ``clk`` pin. They are about 32 ps later at SS than release
1.1.1's (run r53: mean 347.2 ps, window 345.8 to 357.1 ps), because two
repeaters now stand on the H-tree's feed from the ``clk`` pin.

.. list-table:: Hub clock reference and window, run r56
   :header-rows: 1

   * - corner
     - the top's mean
     - stream registers, earliest
     - stream registers, latest
   * - SS
     - 379.1 ps
     - 378.1 ps
     - 386.7 ps
   * - TT
     - 284.1 ps
     - 283.3 ps
     - 292.4 ps
   * - FF
     - 230.2 ps
     - 229.8 ps
     - 238.4 ps

The window moves with every new layout of the top, so the hub must take it
from the block's clock report of the delivered layout.

Port budgets
------------

The block's own ports carry the budgets of "Mattole-GRS timing", "Top-level
ports". Inside the block every partition port is budgeted from the mean
clock arrival of its partition: inputs 430 ps at most and -10 ps at least,
outputs 460 ps at most and -30 ps at least, in both modes. One set serves
every port of the four lane instances and of the tile fetch, and the sign-off
configurations of ``grs_lane`` and ``grs_tile_fetch`` hold it. "Mattole-GRS
timing", "Partition ports" derives the set from the built tree and the top's
wiring, and the own port budget check found every partition instance within it on the layouts of
run r21 (run r23), of release 1.0 (run r29), of release 1.0.1 (run r32),
of run r49 and of release 1.1.1 (run r53). Releases 1.0.1 and 1.1 gave the tile fetch's link outputs a
maximum of 490 ps. The block's timing views already contain the partitions,
so the parent times the block through them alone.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous, active low, and may be asserted
alone or together. Both clocks must run while either reset is asserted. What
a reset of one domain does to the other is given in the interface
description under "Reset of one domain alone". The block accepts no source
beat, gives no exposure beat and completes no core access while the logic
behind the port is in reset.

.. list-table:: Minimum reset length, from "Mattole-GRS interface", "Minimum reset length"
   :header-rows: 1

   * - reset
     - minimum low time
     - at 1.47 GHz and 500 MHz
   * - ``rst_n``
     - 4 ``hclk`` periods + 3 ``clk`` periods
     - 15 ``clk`` cycles (10.04 ns)
   * - ``hresetn``
     - 4 ``clk`` periods + 3 ``hclk`` periods
     - 5 ``hclk`` cycles (8.72 ns)

Scan
----

The block has 25 scan chains, each on its own pair of ports on the west
edge. The parent holds ``test_mode`` and ``scan_en`` high to shift, and shifts
at 200 MHz (5 ns). The chains' ports carry 2.0 ns input and output delays in
the shift mode and are cut in the functional mode.

.. list-table:: Scan chains, run r53
   :header-rows: 1

   * - chains
     - ports
     - clock
     - registers of
     - flops a chain
   * - 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - lanes 0 to 3, four chains each, lane 0 first
     - 963 or 964
   * - 16 to 19
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``clk``
     - tile fetch
     - 864 or 865
   * - 20 to 23
     - ``scan_in[23:20]``, ``scan_out[23:20]``
     - ``clk``
     - top
     - 1,785 or 1,786
   * - 24
     - ``scan_in[24]``, ``scan_out[24]``
     - ``hclk``
     - top
     - 252

The chain lengths are from the own floorplan rules check on the layouts of
run r53. A full load takes 1,786 shifts, 8.93 us at 200 MHz.

Power
-----

The static IR drop limit of 2.5% per rail is shared as 1.5% at the top and
1.0% in each partition. The top's grid is fed from the parent chip's bumps
through M9. The plan assumes 16 um bump pads with each rail's bumps 35 um
apart, fed along the M9 straps under each pad. This bump pitch is a
requirement on the parent chip. With single feed points 50 um apart the drop
over the tile fetch, whose SRAMs draw about 2.4 W/mm2, would be about 4%.

The SRAM power used for the grid is 5 mW for each 256x64, 8 mW for each
256x128 and 4 mW for each 128x64 macro.

The sign-off command computes each level's power on the testbench's
sustained workload at TT (0.70 V). VDD carries the whole current and VSS
returns it, so both rails carry the same current. The memories are the kit's
stand-in macros, so these figures are estimates. Every figure is from run
r56, release 1.1.2's build, with release 1.0.1's run r32 in parentheses for
the power.

.. list-table:: Power and static drop of each rail
   :header-rows: 1

   * - level
     - power
     - current a rail at 0.70 V
     - drop, VDD and VSS
     - limit
   * - ``grs_lane``, each of four
     - 22.10 mW (36.24)
     - 31.6 mA
     - 0.27%, 0.34%
     - 1.0%
   * - ``grs_tile_fetch``
     - 68.93 mW (92.89)
     - 98.5 mA
     - 0.31%, 0.20%
     - 1.0%
   * - ``grs_top``, whole block
     - 194.95 mW (282.89)
     - 278.5 mA
     - 0.66%, 0.67%
     - 1.5%

The top's figure includes the four lanes and the tile fetch at their own
runs' power, so the top's own cells and error row SRAMs take 37.63 mW. The
memories' clocks are gated, so their power follows the workload's enables:
a source that keeps the staging banks or the register files busier than the
testbench's workload draws more.

The partitions' LEF views give each M5 supply strap as pieces of 5.4 um (one
M6 pitch of the top), overlapping by 0.25 um at each end. The metal itself
is whole.
A drop analysis that loads a hardened block at the centre of each supply pin
shape then spreads the block's current along its straps. With whole straps
such an analysis put each lane's 52 mA on one row across its middle and read
4.9% at the top (run r13). The top's own view keeps its M9 straps whole,
because the parent's grid is not known to the block.

Hand-off views
--------------

``make handoff`` writes the views of every level from its final layout into
``build/handoff/LEVEL/``, where LEVEL is ``grs_lane``, ``grs_tile_fetch`` or
``grs_top``. The layouts must be built first (``make layouts``), because the
hand-off never starts the flow. A level's views are written again only when
the content of its final database, DEF, GDS or SPEF, of the constraints or of
the scripts changes. The views are not committed.

.. list-table:: Files of one level
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the merged layout with the kit's cells and, at the top, the
       partitions' own layouts. The memories are the kit's stand-in macros,
       which have no layout, so their cells are empty.
   * - ``LEVEL.lef``
     - the abstract for the next level. Every layer that the block uses is
       blocked over the whole block. The partitions' M5 supply straps are
       given in pieces (see "Power"), and the top's M9 straps are whole.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - the timing model at one corner each, written in a layout session of
       its own from the functional constraints without ``set_driving_cell``
   * - ``LEVEL.v``
     - the netlist without physical-only cells (fill, decap and tap cells),
       for timing and simulation
   * - ``LEVEL.pg.v``
     - the netlist with every cell and its ``VDD`` and ``VSS`` connections,
       for LVS and power analysis
   * - ``LEVEL_typical.spef``
     - the parasitics of the routed layout
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of the functional and the scan shift mode
   * - ``SHA256SUMS``
     - the checksums of the files above

.. list-table:: Liberty corners
   :header-rows: 1

   * - corner
     - cells
     - voltage
     - temperature
   * - SS
     - slow
     - 0.63 V
     - 100 C
   * - TT
     - typical
     - 0.70 V
     - 25 C
   * - FF
     - fast
     - 0.77 V
     - 0 C

The kit's extraction rules hold one model, the typical interconnect, so each
level has one SPEF, which serves every Liberty corner as it does in the flow.
No worst-case or best-case RC corner can be extracted with these rules.

The SDC files are written from the final layout after the mode's constraints
in ``constraints/`` are read, so the top's files include its I/O
constraints and need no other file. The port budgets count from the mean
clock arrival at the block's registers. The written files give this as
``-reference_pin``, naming the register whose clock arrival is nearest the
mean at all three corners. The sign-off command chooses its own register at
each corner, so a port's slack can differ by several picoseconds between
the two.

The partitions' LEF and Liberty are written by the same script as the
flow's abstract step, which the top was built with, and are identical to
those files. Path exceptions written with ``-to`` are not carried into a
timing model. The top's models therefore time ``scan_out`` in functional
mode, and hold between ``clk`` and ``hclk``, which its constraints cut.

``make handoff-check`` reads every view back in a fresh session and writes
one log a step into ``build/handoff/check/LEVEL/`` and one line a step
(``HANDOFF LEVEL STEP PASS|FAIL``). It exits non-zero if any step fails, and
``HANDOFF=DIR`` reads the views from another folder. Slack is reported and
not judged.

.. list-table:: Read-back
   :header-rows: 1

   * - step
     - reads
     - passes when
   * - ``lef-liberty``
     - the technology LEF and the block's LEF, then its three Liberty files
     - no error, and the macro and the cell are found
   * - ``timing-MODE-CORNER`` (func and shift, at SS and FF)
     - the netlist linked from Liberty alone (the partitions from their
       hand-off Liberty), the SPEF and the mode's SDC
     - no error, no warning while the SPEF and SDC are read, and every
       driver with a load annotated
   * - ``liberty-ports``
     - each Liberty file and the netlist's top module
     - the same port names, directions and bus ranges
   * - ``physical-netlist``
     - ``LEVEL.pg.v`` over the technology, cell, memory and partition LEF
     - every instance is linked
