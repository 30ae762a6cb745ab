r01: first synthesis and the choice of U
========================================

Each level was synthesized alone at U = 8 from commit 2887ff8, with registers
kept, the partitions as black boxes at the top, and LVT, RVT and SLVT cells at
the slow corner.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - plan's estimate
     - locked ceiling
   * - grs_lane
     - 19,897
     - 3,853
     - 50,000
     - 100,000
   * - grs_tile_fetch
     - 21,326
     - 3,534
     - 35,000
     - 70,000
   * - grs_top (own logic)
     - 21,351
     - 7,398
     - 25,000
     - 50,000
   * - whole design
     - 122,265
     -
     - 260,000
     -

The lane is 40% of its estimate at U = 8. The sizing rule chooses U from 3 to
8 to come nearest 50,000 cells a lane, and U = 8 is the nearest. U therefore
stays at 8, the largest value that the 128-bit exposure stream can serve, and
the planned size is corrected in the design plan to about 20,000 cells a lane
and 122,000 for the design. No logic was added to reach the first estimate.

The row windows are shift registers shared between neighbouring line units,
and the staging banks and the copy table of the tile fetch are macros, which
keeps both partitions well under their estimates. The breakdown by module was
not measured.
