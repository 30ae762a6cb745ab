r24: release bars on run r21's layouts
=====================================

``signoff run signoff/LEVEL.toml --release -j 4`` ran on the layouts of run
r21 (commit 8945e18), in its clone, for the two partitions one after the
other, each with its own output folder.

.. code-block:: text

   SIGNOFF PASS grs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grs_tile_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures were those of run r21. At a release the partition benches of
run r20 do not count, and they are not in commit 8945e18, so the mutant
scores are the top bench's (28 of 30, 19 of 20 at both partitions).

The top
-------

The top's release run, ``signoff run signoff/grs_top.toml --release -j 6
--out build/release/grs_top``, ran later on the same layouts in the same
clone, alone at first and then beside the layout builds of run r27. It took
46 minutes, most of it in DRC (``drc`` ended at 2,735 s)::

   SIGNOFF PASS grs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures were those of run r21: setup +49.87 ps, hold +8.63 ps, 283.76 mW,
31.477 pixels a cycle (ratio 1), 31,774 timed endpoints. ``levels`` read
the partitions' sign-off runs of run r21 in ``build/signoff/``, which say
PASS; the partitions' release runs above were written to folders of their
own. The release bars therefore pass
at every level on run r21's layouts.
