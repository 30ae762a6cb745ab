r32: first clean build of release 1.0.1, with the record written
=================================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran in a fresh clone of
commit d505923 with an empty build folder, in 2 hours 9 minutes on a
15-core machine. It built every level to GDS and views, ran the sign-off
command at each level, the own checks and the equivalence of every routed
netlist. ``--record`` wrote ``runs/signoff.csv``, so this run's ``record``
item reads "written, not compared"; run r33 compares its figures with it.
While its layouts were built, the machine also ran run r31's last build
and, from its 9th minute, run r33's layouts, so the partitions' ECO stages
of three builds ran side by side. During its sign-off the own checks and the
hand-off views ran on run r31's last build.

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - verdict
     - setup / hold
     - IR drop
     - cell area
   * - ``grs_lane``
     - SIGNOFF PASS, 28 checks
     - +24.1 / +9.7 ps
     - 0.78%
     - 3,202.7 um2
   * - ``grs_tile_fetch``
     - SIGNOFF PASS, 28 checks
     - +6.1 / +9.6 ps
     - 0.29%
     - 3,512.6 um2
   * - ``grs_top``
     - SIGNOFF PASS, 29 checks
     - +26.6 / +10.5 ps
     - 0.92%
     - 4,924.1 um2

The own checks passed, 121 items, and the equivalence check passed at every
level (17, 19 and 12 s). The run's last lines::

    SIGNOFF PASS grs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grs_tile_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks PASS
    equivalence PASS

The top's figures: 21,361 cells from synthesis (21,423 in run r29), wire
length 262,542 um, power 282.89 mW at TT on the workload.

The flow
--------

Every level's route stage left no fault after the router's first call, so
no spreading round and no ECO fault step ran. The ECO stage's timing step:

.. list-table:: Flow's figures on the extracted wires (setup / hold)
   :header-rows: 1

   * - level
     - after routing
     - kept
   * - ``grs_lane``
     - +7.9 / +8.5 ps
     - +13.5 / +10.1 ps, pass 1 (pass 2 changed no cell)
   * - ``grs_tile_fetch``
     - -3.9 / +4.5 ps
     - +3.9 / +10.0 ps, pass 3 (pass 1: -0.5 / +6.3 ps with 3 slew misses;
       pass 2: +0.4 / +6.8 ps)
   * - ``grs_top``
     - +26.9 / +8.3 ps
     - +28.3 / +9.0 ps, pass 2 (pass 3: +28.3 / +7.4 ps)

The tile fetch's three timing passes each routed the whole level again, 6 to
17 minutes a pass with the other builds beside it. Its worst sign-off path
is an input path (``src_data``) through the hold buffers before the source
registers; on the route stage's layout sign-off read -2.2 ps there (a
``--only slack,electrical`` run on a copy), and the timing passes took it to
+6.1 ps.

Figures from the own checks
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - flat timing, both modes
     - setup +19.0 ps (SS), hold +23.0 ps (SS) and +9.0 ps (FF); the top's
       port reference 330.6 ps (SS) and 204.9 ps (FF), the mean of the top's
       7,147 registers
   * - port budgets
     - sides 22.9 ps (SS) and 11.9 ps (FF) least spare; lane 0's link wiring
       265.1 ps of its 265.5 ps
   * - clock tree, flat
     - tap spread 8.4 ps, skew 42.0 ps, insertion 381.3 ps (SS)
   * - clock-path slew
     - worst 64.2 ps of 80 ps
   * - hold buffers
     - 0.97%, 3.98% and 2.92% of cell area
   * - SLVT share
     - 11.8%, 15.6% and 8.4% of cells
