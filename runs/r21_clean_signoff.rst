r21: make signoff from a fresh clone, every level signed off
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
8945e18 with an empty build folder, at four threads a layout session. The
layouts took about 28 minutes, the three sign-off runs (one at a time, -j 4)
about 110, and the own checks and the equivalence of the routed netlists 7,
139 minutes in all. It ended with five passing verdicts:

.. code-block:: text

   SIGNOFF PASS grs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grs_tile_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks PASS
   equivalence PASS

``signoff/pending`` held no row. The sign-off command's console output of
each level stands in ``runs/signoff/``, and its figures in
``runs/signoff.csv`` (written by ``--record``).

.. list-table:: Flow's final reports and sign-off (setup at SS, hold over FF, SS and TT in both modes)
   :header-rows: 1

   * - level
     - flow setup / hold (ps)
     - router faults, route / after ECO
     - sign-off setup / hold (ps)
     - drop
     - power at TT
   * - grs_lane
     - +9.2 / +10.2
     - 2 / 0
     - +13.6 / +9.3
     - 0.74%
     - 36.4 mW
   * - grs_tile_fetch
     - +10.8 / +9.9
     - 5 / 0
     - +20.6 / +9.7
     - 0.54%
     - 92.8 mW
   * - grs_top
     - +51.9 / +10.6
     - 0 / 0
     - +49.9 / +8.6
     - 0.92%
     - 283.8 mW

Against run r14 the tile fetch moved from setup +12.5 ps and hold -0.1 ps,
with three pins over the slew limit, to +20.6 ps and +9.7 ps with none, and
the lane from +0.9 ps and +5.9 ps to +13.6 ps and +9.3 ps. Every level
clears the aim of +10 ps of setup and +3 ps of hold at sign-off. The causes
and fixes are in runs r17 and r19 and in the timing document's "Flow
margins".

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - result
   * - flat timing over both levels
     - setup +30.1 ps (SS), hold +25.8 ps (SS) and +10.1 ps (FF), the same
       in both modes; every loaded driver annotated
   * - clock tree, flat
     - tap spread 6.8 ps (15), skew 35.5 ps (120), insertion 384.2 ps (650)
   * - clock-path slew, every pin of every tree, both modes, SS, TT and FF
     - worst 66.0 ps at the top's H-tree root input, 63.0 ps in the lane
       (80 ps)
   * - SLVT share
     - lane 22.0%, tile fetch 15.7%, top 8.5% (25%)
   * - hold buffers
     - lane 1.05%, tile fetch 3.43%, top 2.63% of cell area (7%)
   * - utilization at the floorplan
     - lane 61.8%, tile fetch 61.0%
   * - floorplan and scan rules, scan shift through every chain, four-state
       reset
     - pass (33 scan shift items)

The flow's clock report gives the taps at 149.2 to 153.1 ps (SS), a spread
of 3.9 ps, skew 37.3 ps and insertion 366.4 ps; the hub window is 329.4 to
344.6 ps (SS), 248.2 to 260.2 ps (TT) and 202.7 to 213.7 ps (FF).

Commits after 8945e18 change documents, CI, the own checks (a new port
budget check, run r23, which passes on these layouts), the partition benches
counted for coverage and mutants (run r20), and the ECO stage's second
round of fault steps. The second round reads a layout whose first round
left no fault and stops, as every level's did here, so these layouts are
what the later flow gives from the same routing.

``make handoff`` and ``make handoff-check`` were then run on this run's
layouts (commit fb2da5e's scripts, two threads, 3 minutes for the views).
All 21 read-back steps passed. The hand-off constraints timed the lane at
+9.2 ps setup (SS) and +10.2 ps hold (FF), the tile fetch at +10.8 ps and
+9.9 ps, and the top at +26.8 ps and +10.6 ps, in the router's own timing
with its own extraction.

Not run: ``signoff run --release``, and a second build of this commit to
compare (run r17 explains why two builds differ after detailed routing).
The lane's SLVT share, at 22.0% of a 25% limit, is the thinnest own check.
