r37: ECO passes that reroute only their changes, and SLVT recovery
==================================================================

The routed databases of run r32 (release 1.0.1) were copied into a build
folder of their own, and the ECO stage was run on them with release
1.0.1's files and the changes of commits 97ba478 (timing passes), 8847a8b
and 0c78683 (recovery), without this release's clock gates. The lane and the
tile fetch ran through ``make LEVEL=... eco`` and ``final``, side by side.
The top ran the same scripts in the same order outside make, so that its
partition views stayed those of run r32. Nothing else was changed, so the
route stage's figures are run r32's.

No level met the margins after routing, so every level made a timing pass.
In run r32 each pass drew every wire anew from a new global route, 6 to 17
minutes a pass in the tile fetch. Now the nets of the changed cells, and
every net whose pins changed, lose their wires inside the incremental
global route, and one detailed route redraws them on the wires that are
left. It ended by itself each time, with no router fault, in under 4 s at
the tile fetch::

   eco: timing pass 1, 110 cells changed, 0 removed, 228 nets to reroute
   eco: 0 routing faults after the reroute of pass 1
   eco: setup 5.3 ps, hold 10.1 ps, 0 electrical misses after timing pass 1

At the partitions a second pass changed no cell, and the top met its
margins after the first, so every level ended after one pass. The full
reroute remains the fallback where the partial one leaves faults, and was
not needed.

.. list-table:: ECO timing passes, run r32 (every wire drawn anew) and run r37
   :header-rows: 1

   * - level
     - after routing, setup / hold
     - r32: passes, nets routed, time
     - r32: kept, setup / hold
     - r37: passes, nets routed, time
     - r37: kept, setup / hold
     - faults
   * - lane
     - +7.9 / +8.5 ps
     - 1, 23,132, 1.4 min
     - +13.5 / +10.1 ps
     - 1, 11, 24 s
     - +12.8 / +10.2 ps
     - 0
   * - tile fetch
     - -3.9 / +4.5 ps
     - 3, 3 x 26,502, 49.4 min
     - +3.9 / +10.0 ps
     - 1, 228, 30 s
     - +5.3 / +10.1 ps
     - 0
   * - top
     - +26.9 / +8.3 ps
     - 3, 3 x 32,431, 1.1 min
     - +28.3 / +9.0 ps
     - 1, 18, 26 s
     - +26.9 / +10.9 ps
     - 0

Run r32's times add up the router's and repair's own time in the log, with
other builds beside it. Run r37's are the wall time of the whole session,
with the lane and the tile fetch side by side. The nets routed in run r37
are those left without wires before the detailed route.

After the timing passes the recovery swaps SLVT cells to LVT where the worst
path through the cell keeps twice the setup margin, in timed batches. Since
LVT has the same outline and pins, no wire changes.

.. list-table:: Recovery, leakage at TT
   :header-rows: 1

   * - level
     - SLVT, release 1.0.1
     - SLVT before / after
     - cells swapped
     - leakage of the cells, before / after
     - leakage with the memories, before / after
     - setup / hold after
     - time
   * - lane
     - 11.8%
     - 11.8% / 3.2%
     - 1,871 of 2,065 tried
     - 24.29 / 14.21 uW
     - 282.09 / 272.01 uW
     - +12.8 / +10.2 ps
     - 23 s
   * - tile fetch
     - 15.6%
     - 15.8% / 5.3%
     - 2,691 of 2,935
     - 45.00 / 22.40 uW
     - 1,205.10 / 1,182.50 uW
     - +5.3 / +10.1 ps
     - 79 s
   * - top
     - 8.4%
     - 8.4% / 1.6%
     - 2,131 of 2,141
     - 43.73 / 14.07 uW
     - 301.53 / 271.87 uW
     - +15.2 / +10.9 ps
     - 17 s

The recovery keeps each level's worst setup and hold where the timing passes
left them, or at the margins (15 ps and 10 ps) where these were higher. The
top therefore gives up 11.7 ps of setup, down to +15.2 ps. Every level
still has 0 router faults, 0 unconnected nets and 0 electrical misses.

Smaller drive strengths were also tried on the lane, as a second step of
the same loop. Of 986 cells with the slack, 862 took a smaller drive, and
the leakage fell by a further 0.08 uW only. The partial reroute of their
1,352 nets left 4 router faults at a pin of the lane's memory, which the
full reroute with spreading did not clear, and hold fell to +9.5 ps. That
step is therefore left out (``RECOVER_STEPS = vt``). The resizer's own power
recovery was tried too. It changed no cell on the lane, whose setup is under
its margin. On the top it changed 3,889 cells, 2,201 of them to another
width (73 wider, which overlap their neighbours), so that the level would
need legalizing and rerouting. The own loop is the safer of the two,
because it changes no outline, checks both margins after every batch and
works where setup is under its margin too.

The final stage read the tile fetch at +0.1 ps setup and +7.8 ps hold,
against +5.3 and +10.1 ps in the ECO stage (+12.8 / +10.2 ps and +15.1 /
+10.9 ps at the lane and the top, as in the ECO stage). The data paths are
the same. With the fill cells placed, the clock arrivals change by under
0.1 ps, and the constraints pick another register near the mean arrival as
the reference of the port budgets (``g_lane[3].u_lane.tiles_done[0]``
instead of ``g_lane[0].u_lane.link_data[6]``). Its clock path shares less
with the link registers' than the other did, so 10.8 ps of reconvergence
pessimism is taken back instead of 16.0 ps. The layout after the timing
pass, before the recovery, reads the same with fill (+0.1 / +7.3 ps), and
run r32's layout does not move (+3.9 / +10.0 ps). The ECO stage judges its
layouts without fill, so it did not see this.

CI
--

``.ci/run`` then ran on a fresh clone of release 1.0.1 with those three
changes, before the clock gates, with an empty build folder. It ended::

   19 passed, 0 failed

after 21.5 minutes, installation included, while other work kept the
machine's load near 9 (run r30: 26.0 minutes on release 1.0, run r34:
stopped after 28 minutes). The partitions repeated the figures above
exactly. The top, built on the recovered partitions' views, read +61.0 ps
of setup after routing, and its recovery took it to +16.4 ps (SLVT 6.7% to
1.6%, leakage of the cells 38.60 to 13.73 uW).

.. list-table:: Stage times in CI, run r37, wall time
   :header-rows: 1

   * - level
     - synthesis to routed
     - of it the route stage
     - ECO stage
     - of it the timing passes
     - of it recovery and leakage
     - final stage
   * - lane
     - 5.1 min
     - 2.2 min
     - 1.6 min
     - 37 s
     - 52 s
     - 11 s
   * - tile fetch
     - 9.7 min
     - 6.7 min
     - 3.0 min
     - 47 s
     - 2.1 min
     - 11 s
   * - top
     - 2.5 min
     - 55 s
     - 1.1 min
     - 31 s
     - 28 s
     - 12 s

``ci.mk`` and ``.ci/run`` are unchanged.

Sign-off's slack and electrical groups (``--only slack,electrical``) passed
at every level: on the tile fetch of the copied layouts, and on the lane and
the top of the CI build. The tile fetch's line reads::

   figures: period_ns=0.68 setup_slack_ns=0.005917 hold_slack_ns=0.009647

.. list-table:: Sign-off, slack and electrical groups
   :header-rows: 1

   * - level
     - run r32, setup / hold
     - run r37, setup / hold
     - items passed
   * - lane
     - +24.1 / +9.7 ps
     - +17.8 / +9.9 ps
     - 36 and 13
   * - tile fetch
     - +6.1 / +9.6 ps
     - +5.9 / +9.6 ps
     - 36 and 13
   * - top
     - +26.6 / +10.5 ps
     - +15.7 / +9.9 ps
     - 42 and 13

The flow's final reading of +0.1 ps at the tile fetch is therefore the
flow's own pick of the reference register, not a loss on the layout. The
recovery spends setup that the flow reads as spare: the lane keeps its
flow figure of +12.8 ps but loses 6.3 ps at sign-off, on paths that the
flow reads with more slack, and the top loses 10.9 ps.

Not checked: the rest of sign-off at every level (only the CI's own groups
ran), and the release bars.
