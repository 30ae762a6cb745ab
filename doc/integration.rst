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
