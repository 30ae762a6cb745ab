r06: first run to GDS at every level
====================================

All three levels were taken from the floorplan to GDS in a scratch build
folder with the flow of commit f8db362, at U = 8. The die came out
301.54 x 232.20 um (1.299:1), the lanes 65.23 x 87.48 um at 61.6% and the
tile fetch 126.14 x 123.12 um at 60.8%. Timing is from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - global route overflow
     - router faults
   * - grs_lane
     - +3.1 / +97.3
     - +14.4 / -19.1
     - 3
     - 2
   * - grs_tile_fetch
     - -52.0 / +65.4
     - +9.1 / -18.0
     - 68
     - 5
   * - grs_top
     - +11.4 / +175.5
     - +27.3 / +9.4
     - 0
     - 1

The H-tree met its targets: the five partition taps arrived within 2.5 ps of
each other at SS (147.7 to 150.2 ps from the ``clk`` pin), skew over every
register of both levels was 66.7 ps and the largest insertion 401 ps,
against 15 ps, 120 ps and 650 ps.

The tile fetch first overflowed global routing by 37,715 tracks with its
staging banks hanging from the north edge. Taller proportions with a wide
middle channel, link pins facing that channel and a routing adjustment of its
own brought it to 68. Every failing partition path was on a port: hold at the
fast corner needed about 70 ps of buffering under the -30 ps input hold
share, which left no setup margin at the slow corner. The budgets were
changed in commit cbf0ea5 (see the timing document, "Partition ports").
