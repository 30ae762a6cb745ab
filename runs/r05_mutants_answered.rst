r05: surviving mutants answered
===============================

Run r04 left the tile fetch below the mutant bar (24 of 30 caught in the draw
over all modules, 26 needed). The survivors were read one by one and the
testbench got the checks that their changes break (commit 7f270ca):

- a paced source in the backpressure run, slow at the first and last tiles of
  each band and holding each band's first beat back, which exposes the tile
  fetch's staged-row flags and row stepping;
- a dense copy table case (``copies_dense``, 16 copies a band, every copy edge
  inside a tile), which fills every active list and exposes the walker's line
  ends and the descriptor builder's cover logic;
- an exact band length of 4,164 cycles in the workload run;
- the bus reset's wait states and its idle response.

.. list-table:: Mutants caught, all draw and control draw
   :header-rows: 1

   * - level
     - before (r04)
     - after
     - bar
   * - grs_tile_fetch
     - 24 of 30, 16 of 20
     - 28 of 30, 19 of 20
     - 26, 14
   * - grs_lane
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 26, 14
   * - grs_top
     - 27 of 30, 15 of 20
     - 28 of 30, 17 of 20
     - 26, 14

The remaining survivors and the reason no test reaches each are in the
verification document, section "Testbench". These reasons come from reading
the RTL. The sign-off command did not try them for unused differences,
because the design is too large for that analysis. The band length check is
stricter than the plan, which promises no stall only after the first band;
the first band of the workload case takes exactly 4,164 cycles today.
