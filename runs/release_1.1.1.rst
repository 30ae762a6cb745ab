Release 1.1.1
=============

Release 1.1.1 is release 1.1 with one fix in the register block and a
clarified interface description. Ports, outline, south pin order, clocks,
modes, sign-off limits and the partitions' layouts are those of release 1.1.
Its layouts are those of run r53: ``make layouts`` at commit 504317d and
``make signoff SIGNOFF_FLAGS=--record`` at commit 9265b35 in one fresh clone
with an empty build folder, the sign-off finding every layout stage up to
date. Every level reads SIGNOFF PASS, and the own checks, the equivalence of
the routed netlists and the gating proof pass. The record is
``runs/r53_band_count_reset.rst``; the sign-off command's output is in
``runs/signoff/r53/``.

Changes since release 1.1
-------------------------

* ``BAND_COUNT`` keeps its value from a core reset until the next ``START``
  completes. Before, the reset core's first status word set it to 0 (the
  plan's "RTL freeze" names the change and its reason). ``BUSY`` and the
  frame parity are still taken from that word, and no other port shows a
  change.
* The bench ``band_count_reset_tb`` checks ``BAND_COUNT`` and ``STATUS``
  over a core reset in a frame, a core reset after a frame and a bus reset
  in a frame. Its two core reset runs fail on release 1.1's register block.
* The gating proof's copy of release 1.0.1's RTL takes the current register
  block, which holds no clock gate.
* The interface description states when the ports show each reset, which
  events a reset may lose, that ``BAND_COUNT`` is kept over a core reset,
  that the block must not be addressed during a bus reset, which clock
  frequencies and stops are allowed, and which ERROR responses follow a
  wait state.
* The top was synthesized and laid out again by the flow. The partitions'
  GDS digests are release 1.1's (run r50).

Sign-off figures
----------------

.. list-table:: Sign-off, run r53 (run r50, release 1.1)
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
     - +14.4 (+12.1)
     - +9.3 (+9.1)
     - 194.98 (195.18)
     - 0.68% (0.81%)

Flat over both levels: setup +10.3 ps at SS, hold +10.2 ps at FF in both
modes. Clock: tap spread 8.7 ps, skew 61.1 ps, insertion 419.1 ps, clock
path slew at most 70.1 ps on the flow's extraction but 119.4 ps at the
H-tree root's input on the sign-off's (see "Known limits"). Port budgets: 38.7 ps to spare at SS and
13.0 ps for hold at FF, the closest path between partitions 10.3 ps inside
its share (``src_ready``), lane 0's link wiring 195.7 ps of 211.0 ps. The
hub clock window moves with the top's new layout: stream registers 345.8 to
357.1 ps at SS from the ``clk`` pin, the top's mean 347.2 ps (integration
notes, "Clocks"). CI from a fresh clone: 19 of 19 steps in 21.6 minutes
beside the sign-off run and in 15.4 minutes alone.

Known limits
------------

* ``grs_top:electrical:slew/func/SS``, ``slew/func/TT``, ``slew/func/FF``,
  ``slew/shift/SS``, ``slew/shift/TT`` and ``slew/shift/FF``: the H-tree
  root's input ``htree_root/A`` reads 119.4 ps at SS, 116.1 ps at TT and
  115.8 ps at FF in both modes on the sign-off's extraction, over the
  constraints' 80 ps clock-path limit (run r54, a rebuild of this release
  with the same GDS digests). The sign-off command here (1.6d) passes
  these items, giving Liberty's 0.32 ns as their limit, and this release's
  own clock slew check read the flow's extraction alone (70.1 ps). The feed from the ``clk`` pin to the root is one wire of
  215 um. Release 1.1.2 puts two repeaters on it.
* Global routes overflow after the route stage's repair by 2 tracks in the
  tile fetch and 15 at the top (run r53), and detailed routing starts on
  them; it ends with 0 faults.
* The flow reads the tile fetch's setup at +7.4 ps, short of its own 15 ps
  margin, where sign-off reads +12.3 ps.
* The extra benches (``copy_reset_tb``, ``band_count_reset_tb``) count for
  coverage and mutants but not at a release.
* An event or band that the core completes less than one status word before
  a reset may be lost, as the interface description states.
* The memories are stand-in macros: their power, timing and drop are
  estimates.
* The layouts repeat at four threads only; the flow ran at U = 8 alone.

Release bars
------------

``make release`` on run r53's layouts gave SIGNOFF PASS at every level, with
29, 29 and 30 checks, the record check comparing 16, 16 and 18 figures with
``runs/signoff.csv``. Its output is in ``runs/signoff/r53_release/``.

Not run
-------

* The flow at sizes other than U = 8.
* Test pattern generation for the scan chains.
