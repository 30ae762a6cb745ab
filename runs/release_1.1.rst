Release 1.1
===========

Release 1.1 is release 1.0.1's block with the same function, ports, outline,
south pin order, clocks, modes and sign-off limits, at lower power. Its
layouts are those of run r41, one ``make signoff SIGNOFF_FLAGS=--record`` on
a fresh clone of commit a42c6d8 with an empty build folder, and a second
clean build of that commit (run r42) gave the same layouts. Every level reads SIGNOFF PASS, with
the own checks, the equivalence of the routed netlists and the gating proof
at every level passing; the gating proof's broken copy ended undecided inside
that run and with its difference when run alone (run r45). The records are
runs r35 to r45 (``runs/index.rst``).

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
* The tile fetch's link pins on its north edge were tried and not taken
  (run r36).

Power
-----

The power at TT on the testbench's workload, from the sign-off command's
output split by ``make power-report``: run r35 on release 1.0.1's run r32,
and the same split on run r41.

.. list-table:: Power by level, mW
   :header-rows: 1

   * - level
     - release 1.0.1 (run r32)
     - release 1.1 (run r41)
   * - ``grs_lane``, each of four
     - 36.24
     - 22.10
   * - ``grs_tile_fetch``
     - 92.89
     - 68.76
   * - ``grs_top``, its own cells and error row
     - 45.05
     - 37.94
   * - ``grs_top``, whole block
     - 282.89
     - 195.10

.. list-table:: Power of the whole block by function, mW
   :header-rows: 1

   * - row
     - release 1.0.1 (run r35)
     - release 1.1 (run r41)
   * - clock tree buffers and inverters
     - 17.82
     - 14.69
   * - clock gates
     - 0
     - 0.12
   * - register clock pins
     - 44.44
     - 35.03
   * - memory clock pins
     - 106.81
     - 31.38
   * - registers, without clock pin
     - 4.71
     - 5.09
   * - combinational logic
     - 11.86
     - 11.69
   * - port buffers
     - 0.40
     - 0.42
   * - link repeaters between partitions
     - 0.40
     - 0.38
   * - memories, Liberty, without clock pin
     - 0.80
     - 0.76
   * - memories, fixed power of the specification
     - 93.00
     - 93.00
   * - leakage
     - 2.66
     - 2.55
   * - total
     - 282.89
     - 195.10

The memories' clock pins give 75.4 mW of the 87.8 mW saved, and the gated
register groups and a tree with fewer leaves most of the rest. The goal of
the top's sign-off configuration, 255 mW, is met, and neither partition
rose.

Sign-off figures
----------------

.. list-table:: Sign-off, run r41 (run r32)
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - IR drop
     - SLVT
   * - ``grs_lane``
     - +16.0 (+24.1)
     - +9.5 (+9.7)
     - 0.33% (0.78%)
     - 3.0% (11.8%)
   * - ``grs_tile_fetch``
     - +12.3 (+6.1)
     - +7.5 (+9.6)
     - 0.23% (0.29%)
     - 5.6% (15.6%)
   * - ``grs_top``
     - +13.6 (+26.6)
     - +8.9 (+10.5)
     - 0.66% (0.92%)
     - 1.7% (8.4%)

Flat over both levels: setup +11.7 ps at SS, hold +10.1 ps at FF in both
modes. Clock: tap spread 3.6 ps, skew 55.8 ps, insertion 409.8 ps, clock
path slew at most 64.5 ps. CI from a fresh clone passed its 19 steps in 21.4
minutes (run r44).

Known limits
------------

* The tile fetch's row links still leave its east edge, with the 490 ps
  output budget, and lane 0's link wiring at the top fits its share with
  little room (run r36 tried the north edge).
* Global routes end with a small overflow at every level (1, 4 and 2 tracks in the lane, the tile fetch and the top),
  which detailed routing resolves with no fault.
* The flow reads the tile fetch at +0.4 ps of setup and +2.2 ps of hold on
  its link outputs, below its own margins, where sign-off reads +12.3 and
  +7.5 ps (run r39 explains the difference).
* Review finding G12 had no bench run at this release. The bench
  ``copy_reset_tb`` covers it since (run r47).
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

Not run
-------

* The flow at sizes other than U = 8.
* Test pattern generation for the scan chains.
