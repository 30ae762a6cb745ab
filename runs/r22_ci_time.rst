r22: CI time
============

``.ci/run`` was run on a fresh clone of commit c2867ba with an empty build
folder and an empty home folder, on a machine with nothing else running. It
ended ``19 passed, 0 failed`` after 24 minutes 52 seconds, against the aim of
30 (run r12: 67 minutes, in steps one after another; the last landing's CI
with the early steps in parallel: 41 minutes).

The flow now runs beside the bench and formal groups, and each level's early
sign-off run and equivalence check start as soon as that level is placed or
routed, so the steps that wait for the whole flow are only the top's and the
floorplan rules. The bench groups take two threads a level.

.. list-table:: Steps, in minutes from the start of the tests
   :header-rows: 1

   * - step
     - ended at
   * - model unit test, own checks' self-test
     - 0.6
   * - partitions placed (synthesis included)
     - 0.9
   * - formal proofs
     - 6.2
   * - early runs, lane and tile fetch
     - 5.6, 8.3
   * - lane flow to GDS and views, its equivalence
     - 12.9, 13.3
   * - bench, coverage and mutants: lane, tile fetch, top
     - 13.9, 15.6, 17.6
   * - tile fetch flow, its equivalence
     - 21.0, 21.4
   * - top placed, top flow, its equivalence, its early run
     - 21.6, 24.4, 24.6, 24.8
   * - flow gate, floorplan and scan rules
     - 24.8, 24.9

The flow came out as in run r21 at every level: lane setup +9.2 ps and hold
+10.2 ps, tile fetch +10.8 ps and +9.9 ps (9 router faults after routing,
0 after the ECO stage's first round), and the top's hold +10.2 ps; the
top's setup read +59.6 ps against run r21's +51.9 ps.

Not measured: the time on a machine with fewer cores, and a second run.
