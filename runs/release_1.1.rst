Release 1.1
===========

Release 1.1 is release 1.0.1's block with the same function, ports, outline,
south pin order, clocks, modes and sign-off limits, at lower power. Its
layouts are those of run r50, one ``make signoff SIGNOFF_FLAGS=--record`` on
a fresh clone of commit 51b3aa3 with an empty build folder, and a second
clean build of that commit (run r51) gave the same layouts. Every level
reads SIGNOFF PASS, with the own checks, the equivalence of the routed
netlists and the gating proof at every level passing. Release 1.1 was first
signed off on run r41 (commit a42c6d8), with the tile fetch's row links on
its east edge. Run r50 differs from it in the link pins, which now stand on
the tile fetch's north edge (run r49), and in the route stage. The records
are runs r35 to r52 (``runs/index.rst``).

Changes since release 1.0.1
---------------------------

* Clock gates (``clock_gate``, the kit's integrated gate with ``test_mode``
  on its test enable) in front of every memory, each register file port on
  its own enable, and in front of every line unit's descriptor slot and
  every entry of the tile fetch walker's active list. The output FIFO's
  array was gated in a first version and then left ungated, because its
  gated branch came about 100 ps late on the top's tree (commit 6270792).
  The RTL change and its reason are in the plan's "RTL freeze".
* The gated RTL is proved equal to release 1.0.1's RTL at every level's
  ports with scan off (run r38), and ``make signoff`` runs that proof.
* Clock trees built through the gates: a partition's tree is built from its
  clock port, and each gated memory pin has its gate and a buffer of its own
  hung one level above its nearest ungated register's leaf.
* The outlines are sized from the frozen RTL's placed load, so the smaller
  gated netlists keep them.
* ECO timing passes reroute only the nets that they changed, and an SLVT to
  LVT recovery follows them on the extracted wires (run r37).
* Power goals in the project's sign-off configurations: 255 mW at the top,
  and no partition above its release 1.0.1 figure.
* ``make power-report``, the power split by function (runs r35 and r41).
* The tile fetch's link pins on its north edge, each lane's group over one
  staging bank of the north row, with the link registers held beside their
  pins through placement and a soft blockage over channel B's south pocket
  (run r49, after the trial of run r36). The link outputs are back on the
  shared 460 ps output budget.
* The route stage routes the whole design globally again after its repair,
  reads the overflow from the router's congestion table and stops on it
  unless the level's settings allow it (the tile fetch's and the top's do).
* The bench ``copy_reset_tb`` resets the core in every cycle of a copy
  table write (review finding G12, run r47).

Power
-----

The power at TT on the testbench's workload, from the sign-off command's
output split by ``make power-report``: run r35 on release 1.0.1's run r32,
and the same split on runs r41 and r50.

.. list-table:: Power by level, mW
   :header-rows: 1

   * - level
     - release 1.0.1 (run r32)
     - release 1.1 (run r41)
     - release 1.1 (run r50)
   * - ``grs_lane``, each of four
     - 36.24
     - 22.10
     - 22.10
   * - ``grs_tile_fetch``
     - 92.89
     - 68.76
     - 68.93
   * - ``grs_top``, its own cells and error row
     - 45.05
     - 37.94
     - 37.85
   * - ``grs_top``, whole block
     - 282.89
     - 195.10
     - 195.18

.. list-table:: Power of the whole block by function, mW
   :header-rows: 1

   * - row
     - release 1.0.1 (run r35)
     - release 1.1 (run r41)
     - release 1.1 (run r50)
   * - clock tree buffers and inverters
     - 17.82
     - 14.69
     - 14.68
   * - clock gates
     - 0
     - 0.12
     - 0.12
   * - register clock pins
     - 44.44
     - 35.03
     - 35.02
   * - memory clock pins
     - 106.81
     - 31.38
     - 31.38
   * - registers, without clock pin
     - 4.71
     - 5.09
     - 5.05
   * - combinational logic
     - 11.86
     - 11.69
     - 12.06
   * - port buffers
     - 0.40
     - 0.42
     - 0.46
   * - link repeaters between partitions
     - 0.40
     - 0.38
     - 0.14
   * - memories, Liberty, without clock pin
     - 0.80
     - 0.76
     - 0.72
   * - memories, fixed power of the specification
     - 93.00
     - 93.00
     - 93.00
   * - leakage
     - 2.66
     - 2.55
     - 2.55
   * - total
     - 282.89
     - 195.10
     - 195.18

The memories' clock pins give 75.4 mW of the 87.8 mW saved in run r41, and
the gated register groups and a tree with fewer leaves most of the rest.
With the links on the north edge (run r50) the link repeaters fall from
0.38 to 0.14 mW, and the tile fetch takes 0.17 mW more. The goal of
the top's sign-off configuration, 255 mW, is met, and neither partition
rose.

Sign-off figures
----------------

.. list-table:: Sign-off, run r50 (run r41; run r32)
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - IR drop
     - SLVT
   * - ``grs_lane``
     - +16.7 (+16.0; +24.1)
     - +9.9 (+9.5; +9.7)
     - 0.34% (0.33%; 0.78%)
     - 3.0% (3.0%; 11.8%)
   * - ``grs_tile_fetch``
     - +12.3 (+12.3; +6.1)
     - +8.2 (+7.5; +9.6)
     - 0.31% (0.23%; 0.29%)
     - 6.4% (5.6%; 15.6%)
   * - ``grs_top``
     - +12.1 (+13.6; +26.6)
     - +9.1 (+8.9; +10.5)
     - 0.81% (0.66%; 0.92%)
     - 1.6% (1.7%; 8.4%)

Flat over both levels in run r50: setup +10.3 ps at SS, hold +10.2 ps at FF
in both modes (run r41: +11.7 and +10.1 ps). Clock: tap spread 7.0 ps, skew
58.3 ps, insertion 413.7 ps, clock path slew at most 65.4 ps (3.6, 55.8,
409.8 and 64.5 ps). Port budgets: one set for every partition port, 39.6 ps
to spare at SS and 12.3 ps for hold at FF, the closest path between
partitions 3.4 ps inside its share of the top's wiring. The row links at
the top take 18,214 um and 464 repeaters (run r41: 48,799 um and 887), and
lane 0's 204.7 ps of wiring (run r32: 265.1 ps). CI from a fresh clone of
release 1.1's first build passed its 19 steps in 21.4 minutes (run r44).

Known limits
------------

* Global routes still overflow after the route stage's repair, by 2 tracks
  in the tile fetch and 31 at the top (run r49; run r41: 85 and 4), and
  detailed routing starts on them.
* The flow reads the tile fetch's setup at +7.4 ps, short of its own 15 ps
  margin, where sign-off reads +12.3 ps (run r41: +0.4 ps in the flow).
* Review finding G12 is covered by the bench ``copy_reset_tb`` (run r47),
  an extra bench, which counts for coverage and mutants but not at a
  release.
* The memories are stand-in macros: their power, timing and drop are
  estimates, and their clock pin power, which the gates save, is the kit's
  model's.
* The layouts repeat at four threads only.

Release bars
------------

``make release`` ran the sign-off command with the release bars on run r41's
layouts, one level at a time. The lane and the tile fetch passed in run r46
(SIGNOFF PASS, 29 checks each, the record check comparing 16 of 16 figures
with ``runs/signoff.csv``). The top's run was stopped before it ended, and
was run again alone on the same layouts as run r48: SIGNOFF PASS,
30 checks, the record check comparing 18 of 18 figures, in 43 minutes. The
output is in ``runs/signoff/r41_release/``.

On run r50's layouts, ``make release`` (run r52) gave SIGNOFF PASS at every
level, with 29, 29 and 30 checks, the record check comparing 16, 16 and 18
figures with ``runs/signoff.csv``. Its output is in
``runs/signoff/r50_release/``.

Not run
-------

* The flow at sizes other than U = 8.
* Test pattern generation for the scan chains.
