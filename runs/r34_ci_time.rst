r34: CI on release 1.0.1, stopped
=================================

``.ci/run`` ran on a fresh clone of commit 6c3aa47 (release 1.0.1's records)
with an empty build folder and an empty home folder, with nothing else
running. It was stopped after 28 minutes, so that the work could land,
while the tile fetch's ECO stage was in its second timing pass. Eleven of
its 19 steps had ended, all passing: the model's unit test, the own checks'
self-test (31 cases), the formal proofs, the bench, coverage and mutant
runs of every level, the placement of both partitions, the lane's flow with
its early sign-off run and equivalence check, and the tile fetch's early
sign-off run. The tile fetch's flow and equivalence, the top's flow, early
run and equivalence, the flow gate and the floorplan rules did not run.

The tile fetch's timing passes each route the whole level again, and in
runs r32 and r33 its three passes took 46 and 45 minutes. CI runs the flow
through the ECO stage, so on release 1.0.1 it takes well over its aim of 30
minutes; release 1.0 took 26.0 minutes (run r30).
