r26: annotation of top nets that meet a partition
==================================================

The flat timing check's ``annotation`` item judged drivers alone. A top-level
net whose driver sits inside a partition takes that driver's annotation from
the partition's SPEF, so the item passed with the net missing from the top's
SPEF. The item now also reads the top's SPEF by name and requires every
top-level net that meets a partition pin and has a load to be in it.

Self-test
---------

A new self-test case, ``flat_timing_crossing``, leaves out of the top's SPEF
the ring net that ``u_lane_2``'s flop drives into ``u_lane_3``. Before the
change the check passed it::

  selftest flat_timing_crossing: passed a bad input
  29 passed, 1 failed

After the change::

  flat_timing: top net ring_2 meets a partition and is not in the top's parasitics
  CHECK flat_timing.func.ss.annotation FAIL 1 0
  30 passed, 0 failed

The whole design passes with ``6 of 6`` such nets, and the older case with a
top gate's net left out still fails on the driver.

Run r21's layouts
-----------------

The changed check ran on the final layouts of run r21 (commit 8945e18) at two
threads, in functional mode at SS and in shift mode at FF::

  flat_timing: 1235 of 1235 top nets with a load that meet a partition are in the top's parasitics
  CHECK flat_timing.func.ss.annotation PASS 0 0
  CHECK flat_timing.func.ss.setup PASS 30.1ps 0ps
  CHECK flat_timing.func.ss.hold PASS 25.8ps 0ps
  CHECK flat_timing.shift.ff.annotation PASS 0 0
  CHECK flat_timing.shift.ff.hold PASS 10.1ps 0ps

The slacks equal those of run r21. The other two mode and corner pairs were
not run here; ``make checks`` runs all four.
