r50: sign-off of the north-edge row links, with its second build and release bars
=================================================================================

Run r50 was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 51b3aa3 with an empty build folder, the first commit with run r49's
layout changes and the link report. It built every level in 10 minutes
from 01:32 and judged them until 04:04, and wrote ``runs/signoff.csv``.
Run r51, a second clean build of the same commit from 01:44 beside it, and
run r52, ``make release`` on run r50's layouts, are recorded here too.

Every level reads SIGNOFF PASS, and so do the own checks (121 items), the
equivalence of every routed netlist with its RTL and the proof of the gated
RTL against release 1.0.1's RTL at every level::

    SIGNOFF PASS grs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grs_tile_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gating-equivalence PASS
    checks PASS
    equivalence PASS

.. list-table:: Sign-off figures, run r50 (run r41)
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - power (mW)
     - IR drop
     - SLVT
     - cell area (um2)
   * - ``grs_lane``
     - +16.7 (+16.0)
     - +9.9 (+9.5)
     - 22.10 (22.10)
     - 0.34% (0.33%)
     - 3.0% (3.0%)
     - 3,065.1 (3,065.1)
   * - ``grs_tile_fetch``
     - +12.3 (+12.3)
     - +8.2 (+7.5)
     - 68.93 (68.76)
     - 0.31% (0.23%)
     - 6.4% (5.6%)
     - 3,395.5 (3,330.7)
   * - ``grs_top``
     - +12.1 (+13.6)
     - +9.1 (+8.9)
     - 195.18 (195.10)
     - 0.81% (0.66%)
     - 1.6% (1.7%)
     - 4,937.0 (4,934.1)

The lane's layout changed only in its route, where the whole design is now
routed globally again after the repair. The tile fetch carries 65 um2 more
cells and takes 0.17 mW more;
the top's own cells take 37.85 mW (37.94). The top's synthesis gave 21,458
cells (21,444), because it reads the tile fetch's new views. The power
split (``make power-report`` on run r50's output) puts the link repeaters
between partitions at 0.143 mW over 605 cells, against 0.382 mW over 1,027
in run r41.

The own checks give the same figures as run r49, whose layouts these are:
flat setup +10.3 ps at SS and hold +10.2 ps at FF in both modes, port
budgets with 39.6 ps to spare at SS and 12.3 ps for hold at FF and the
closest path between partitions 3.4 ps inside its share, tap spread 7.0 ps,
skew 58.3 ps, insertion 413.7 ps and clock-path slew at most 65.4 ps.

Second build
------------

Run r51 built commit 51b3aa3 again with ``make layouts`` in an empty build
folder and listed ``make layout-digests``. Its 20 digests are those of run
r50's build, and also those of run r49's build of commit 6b69d31, whose
layout inputs are the same::

    ed657e08a76f821728adde5114022cef16cd158d9c8b48c238797f71d2ad4b74  build/grs_lane/final.gds  2881524 records
    86255b09295e17b364786a9a630dbdea7b4fb91185581cd775c418cd2653a87a  build/grs_tile_fetch/final.gds  4981041 records
    dc17ddaa45cfb458c491c94f6c75311c64ca282efa2c520824e93cf4bb375025  build/grs_top/final.gds  12776634 records

The hand-off views were built and read back on run r49's build (``make
handoff`` and ``make handoff-check``, 21 of 21 steps).

Release bars
------------

Run r52 ran ``make release`` on run r50's layouts from 04:12, one level at
a time:

::

    SIGNOFF PASS grs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grs_tile_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 16, 16 and 18 figures with ``runs/signoff.csv``
and found them equal, and the run ended at 05:24. The output is in
``runs/signoff/r50_release/``.

What failed or was not done
---------------------------

* The tile fetch's and the top's global routes still end with 2 and 31
  tracks of overflow after repair (run r49), and their settings let
  detailed routing start on them.
* The tile fetch's flow setup (+7.4 ps) misses the flow's 15 ps margin;
  sign-off reads +12.3 ps.
* The tile fetch's power rose by 0.17 mW against run r41. It stays under
  its release 1.0.1 figure, which is its goal.
* CI was not run on this commit before it landed.
