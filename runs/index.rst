Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the constraints' uncertainty unless the
record says otherwise. The commit is the one whose files made the run. The
records beside this file give causes and fixes, and tools/ keeps the log
excerpts.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - 2887ff8
     - grs_lane
     - synthesis
     - see record
     -
     -
     -
     -
     - 3,309
   * - r01
     - 2887ff8
     - grs_tile_fetch
     - synthesis
     - see record
     -
     -
     -
     -
     - 2,934
   * - r01
     - 2887ff8
     - grs_top
     - synthesis
     - see record
     -
     -
     -
     -
     - 3,060
   * - r02
     - 2887ff8
     - grs_lane
     - placement
     - +25.5
     - 0
     - not repaired
     - not routed
     - not routed
     - 3,718
   * - r02
     - 2887ff8
     - grs_tile_fetch
     - placement
     - -73.4
     - -27,604
     - not repaired
     - not routed
     - not routed
     - 3,508
   * - r02
     - 2887ff8
     - grs_top
     - placement
     - +74.5
     - 0
     - not repaired
     - not routed
     - not routed
     - see record
   * - r03
     - e4b8362
     - grs_tile_fetch
     - placement
     - +27.0
     - 0
     - not repaired
     - not routed
     - not routed
     - see record
