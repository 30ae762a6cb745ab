r24: release bars at the partitions
===================================

``signoff run signoff/LEVEL.toml --release -j 4`` ran on the layouts of run
r21 (commit 8945e18), in its clone, for the two partitions one after the
other, each with its own output folder.

.. code-block:: text

   SIGNOFF PASS grs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grs_tile_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures were those of run r21. At a release the partition benches of
run r20 do not count, and they are not in commit 8945e18, so the mutant
scores are the top bench's (28 of 30, 19 of 20 at both partitions).

Not run: the top's release run, about an hour on this machine, so release
1.0 is not declared.
