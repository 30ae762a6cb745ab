r04: testbench, mutants and coverage at every level
===================================================

The sign-off command ran the testbench, coverage and mutants on commit
43ea1d0 (testbench) over the RTL of commit e4b8362, at each level. The
partitions use the top's testbench and are judged at their own instances.

.. list-table::
   :header-rows: 1

   * - level
     - bench runs
     - lines
     - branches
     - mutants, all draw
     - verdict
   * - grs_top
     - 10 of 10 pass
     - 99.6%
     - 99.3%
     - bar met, 8 survivors over both draws
     - pass
   * - grs_lane
     - 10 of 10 pass
     - 100%
     - 100%
     - bar met, 4 survivors over both draws
     - pass
   * - grs_tile_fetch
     - 10 of 10 pass
     - 100%
     - 100%
     - 24 of 30 caught, 26 needed; 10 survivors over both draws
     - fail

The workload run gives ``FIGURE pixels_per_cycle 31.477`` at U = 8, which is
32 x 4096 / 4164 to the precision printed, so the throughput ratio is 1.000
against the goal of 0.998. The ten runs take about 6 s together in the
simulator; the build takes most of the bench check's time.

Survivors in the tile fetch include a staging bank's chip enable stuck high
(its read data is then unused), a staged-row flag that only delays a read,
and several in the descriptor builder and the walker's active list. They are
being answered with better tests. The mutant runs took 8 to 10 minutes a
level at four threads.
