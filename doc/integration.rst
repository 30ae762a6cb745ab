Integration notes
=================

Mattole-GRS is delivered as one hard block for each optical head. These notes
list what the parent chip and the hub must provide, and what the block
assumes of them.

Placement and abutment
----------------------

The hub abuts the block's whole south edge. The south pin order is frozen with
the hub and given, west to east, in ``flow/pin_order_south.txt``. The AHB-Lite
port, both resets and the scan ports are on the west edge. The block routes
signals up to M7 and uses M8 and M9 for its own power grid, so the parent
must not route over the block on M1 to M9.

Clocks
------

``clk`` enters on the south edge and ``hclk`` on the west edge. The two clocks
are asynchronous, and every path between them in the block goes through a
synchronizer or a held-data handshake.

The source and exposure stream budgets (300 ps input delay and 270 ps output
delay at the slow corner) count from the mean clock arrival at the block's
port registers, not from the ``clk`` pin. The hub must therefore clock its own
boundary registers within the arrival window that the block reports for each
corner, measured after the block's clock tree is built. In run r14 the
window was 345.4 to 358.3 ps from the ``clk`` pin at SS, 258.3 to 269.8 ps at
TT and 209.1 to 219.6 ps at FF. The clocking document tabulates it with the
other arrivals.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous, active low, and may be asserted
alone or together. Their minimum lengths, and what a reset of one domain does
to the other, are given in the interface description under "Clocks and
resets". The block accepts no source beat, gives no exposure beat and
completes no core access while the logic behind the port is in reset.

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

The partitions' LEF views give each M5 supply strap as pieces of 5.4 um (one
M6 pitch of the top), overlapping by 0.25 um at each end; the metal is whole.
A drop analysis that loads a hardened block at the centre of each supply pin
shape then spreads the block's current along its straps. With whole straps
such an analysis put each lane's 52 mA on one row across its middle and read
4.9% at the top (run r13).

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
