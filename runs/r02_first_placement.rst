r02: first placement at every level
===================================

All three levels were placed from commit 2887ff8 at U = 8, with scan flops
swapped after the floorplan and stitched after a first global placement.
Clocks are ideal and hold is not repaired yet. The log excerpts are in
the placement record among the tool notes.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT share
     - scan chains
   * - grs_lane
     - 80.78 x 70.74
     - 61.6%
     - +25.5
     - 0
     - 9.5%
     - 4 x 964
   * - grs_tile_fetch
     - 175.82 x 89.64
     - 60.9%
     - -73.4
     - -27,604
     - 8.1%
     - 4 x 884
   * - grs_top
     - 363.74 x 182.52
     - band 39%
     - +74.5
     - 0
     - 1.7%
     - 4 x 1,786 on clk, 1 x 251 on hclk

The lane and the top meet the placed target of -34 ps. The tile fetch misses
it. Its worst paths start at the ``rst_n`` port, which fed about 300
synchronous resets without a port register, and in the credit counters, the
copy walker's range sums and the descriptor builder's segment logic, each too
deep for one cycle. These are RTL causes, and the fix is a port register on
``rst_n`` and one more pipeline stage in each of the three paths.

The die came out 1.99:1 against the required 1.3:1. The outline script held
the south band at the 95 um that the error row SRAMs need, so the tile fetch
was 176 um wide and the lanes were widened to span the band. The fix is to
solve the band height, the tile fetch's aspect and the lanes' aspect together
for a 1.3:1 die.

Unchecked in this run: hold, clock trees, routing, drop and the full
sign-off. The constraints and taps passed the sign-off command's early run
at all three levels.
