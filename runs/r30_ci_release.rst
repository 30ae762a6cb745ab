r30: CI on the release commit
=============================

``.ci/run`` ran on a fresh clone of commit c2b6a6c (Release 1.0) with an
empty build folder and an empty home folder, after the release runs had
ended and with nothing else running. It ended::

   19 passed, 0 failed

after 1,562 seconds (26.0 minutes, installation included) against the aim of
30 minutes. Every step passed: the model's unit test, the own checks'
self-test (now 30 cases), the formal proofs, the bench at every level, the
flow of every level through the ECO stage with each level's early sign-off
run and equivalence check, the flow gate and the floorplan rules.

Run r22 took 24.9 minutes on commit c2867ba. The CI service reported 34.9
minutes for commit 8031bb3, the last landing; its machine and load are not
known here.
