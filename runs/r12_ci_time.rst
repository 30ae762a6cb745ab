r12: a full CI run from a fresh clone
=====================================

``.ci/run`` was run on a fresh clone of commit fa3d84a with an empty home
folder. It ended ``13 passed, 0 failed`` in about 67 minutes, against the aim
of 30:

.. list-table::
   :header-rows: 1

   * - step
     - minutes, about
   * - packages, model unit test, own checks' self-test
     - 1
   * - formal proofs
     - 10
   * - bench, coverage and mutants, three levels side by side
     - 10
   * - flow to GDS at every level, partitions one after another
     - 35
   * - early sign-off runs, floorplan rules, equivalence
     - 11

The lane came out exactly as in run r09. The tile fetch came out at -28.1 ps
and 22 router faults (run r09: -28.8 ps and 35), and the top, which reads
the tile fetch's views, at +31.1 ps setup and +11.3 ps hold. The difference
was not traced; run r09 had taken the tile fetch's ECO stage twice, once in
an older step order. Both misses of
the tile fetch are listed as open, so the flow gate passed. Running the two
partitions side by side would save about 15 minutes.
