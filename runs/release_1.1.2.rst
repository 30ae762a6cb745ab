Release 1.1.2
=============

Release 1.1.2 is release 1.1.1 with one fix in the top's H-tree and a
stronger own clock slew check. Ports, outline, south pin order, clocks,
modes, sign-off limits, RTL and the partitions' layouts are those of
release 1.1.1. Its layouts are those of run r56: ``make signoff
SIGNOFF_FLAGS=--record`` at commit abdec01 in one fresh clone with an empty
build folder. Every level reads SIGNOFF PASS, and the own checks, the
equivalence of the routed netlists and the gating proof pass. The record
is ``runs/r54_htree_feed_slew.rst``; the sign-off command's output is in
``runs/signoff/r56/``.

Changes since release 1.1.1
---------------------------

* The H-tree's feed from the ``clk`` pin's buffer to the root is cut into
  wires of at most 80 um by repeaters of the tree's buffer type, two at
  U = 8 (``htree_repeat_0`` and ``htree_repeat_1``). In release 1.1.1 the
  feed was one wire of 215 um, and the root's input read 119.4 ps at SS
  with the sign-off's parasitics, over the constraints' 80 ps clock-path
  limit; it now reads 26.8 ps.
* Every clock arrival at the top is about 30 ps later at SS. The hub clock
  window is 378.1 to 386.7 ps at SS from the ``clk`` pin, with the top's
  mean at 379.1 ps (release 1.1.1: 345.8 to 357.1 ps, mean 347.2 ps); the
  integration notes, "Clocks", give every corner. The hub must take the
  window of this release's clock report.
* The own clock slew check reads each level with the flow's parasitics and
  with the open extractor's (``checks/extract_wires.tcl``), which read the
  H-tree's wires as the sign-off's parasitics do. It fails on release
  1.1.1's layout in both modes at every corner.
* The top was laid out again by the flow from its clock tree stage on. The
  partitions' GDS digests are release 1.1's (run r50).

Sign-off figures
----------------

.. list-table:: Sign-off, run r56 (run r53, release 1.1.1)
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - power (mW)
     - IR drop
   * - ``grs_lane``
     - +16.7 (+16.7)
     - +9.9 (+9.9)
     - 22.10 (22.10)
     - 0.34% (0.34%)
   * - ``grs_tile_fetch``
     - +12.3 (+12.3)
     - +8.2 (+8.2)
     - 68.93 (68.93)
     - 0.31% (0.31%)
   * - ``grs_top``
     - +9.8 (+14.4)
     - +8.7 (+9.3)
     - 194.95 (194.98)
     - 0.67% (0.68%)

Flat over both levels: setup +10.3 ps at SS, hold +10.0 ps at FF in both
modes. Clock: tap spread 6.4 ps, skew 57.8 ps, insertion 449.3 ps;
clock-path slew at most 69.5 ps with the flow's parasitics and 67.9 ps with
the open extractor's. Port budgets: 38.7 ps to spare at SS and 12.8 ps for
hold at FF, the closest path between partitions 8.5 ps inside its share
(``src_ready``), lane 0's link wiring 209.9 ps of 213.0 ps. CI from a fresh
clone: 19 of 19 steps in 20.3 minutes beside the sign-off run.

Known limits
------------

* Global routes overflow after the route stage's repair by 2 tracks in the
  tile fetch and 10 at the top (run r56), and detailed routing starts on
  them; it ends with 0 faults.
* The flow reads the tile fetch's setup at +7.4 ps, short of its own 15 ps
  margin, where sign-off reads +12.3 ps.
* Lane 0's link wiring keeps 3.1 ps of its share, where release 1.1.1's
  kept 15.3 ps.
* The flow's stages read the H-tree's wires with the flow's extraction,
  which gives them about a quarter of the resistance that the sign-off's
  parasitics give; only the own clock slew check reads both.
* The extra benches (``copy_reset_tb``, ``band_count_reset_tb``) count for
  coverage and mutants but not at a release.
* An event or band that the core completes less than one status word before
  a reset may be lost, as the interface description states.
* The memories are stand-in macros: their power, timing and drop are
  estimates.
* The layouts repeat at four threads only; the flow ran at U = 8 alone.

Release bars
------------

``make release`` on run r56's layouts, one level at a time::

    SIGNOFF PASS grs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grs_tile_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 16, 16 and 18 figures with ``runs/signoff.csv``
and found them equal. The output is in ``runs/signoff/r56_release/``.

Not run
-------

* The flow at sizes other than U = 8.
* Test pattern generation for the scan chains.
