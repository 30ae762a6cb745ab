r29: the release build, signed off at every level
=================================================

Build
-----

The clone of runs r27 and r28 started from an empty build folder at commit
03b87fe. Synthesis, outline, floorplan, placement and the clock tree of every
level ran there (run r27) and were not changed afterwards: no input of those
stages changed up to commit 1ea96f1, and make, which redoes a stage when the
content of its inputs changes, kept them. At 1ea96f1 (route stage: hold and
setup repaired again only where the setup repair was taken back; ECO steps
end on a router error) every level was routed again from its clock tree
database, and the top was built again from synthesis on the new partition
views, at four threads a level with the partitions side by side, in 26
minutes.

.. list-table:: Flow's final reports
   :header-rows: 1

   * - level
     - setup / hold (ps)
     - router faults, route / ECO in / after ECO
     - ECO timing step, setup and hold on extracted wires before and after
   * - grs_lane
     - +9.2 / +10.2
     - 2 / 2 / 0
     - +9.4 and +9.8 ps, then +9.2 and +10.1 ps
   * - grs_tile_fetch
     - +10.8 / +10.1
     - 5 / 6 / 0
     - +10.8 and +5.0 ps, then +10.8 and +10.1 ps
   * - grs_top
     - +52.9 / +10.2
     - 0 / 0 / 0
     - +52.7 and +7.2 ps, then +52.6 and +10.2 ps

The top's setup repair on the global routes was not taken back in this
build, so the route stage ran as in run r21. The lane's routed DEF
(``route.def``) equals run r21's byte for byte, and its synthesis and clock
tree databases do too; the tile fetch's routed DEF differs from run r21's.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` then ran in the clone at commit
b35cf1b (records only after 1ea96f1). Make found every layout stage up to
date. The three sign-off runs took 68 minutes at eight cores, one at a time,
and the own checks and equivalence followed::

   SIGNOFF PASS grs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grs_tile_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks PASS
   equivalence PASS

``signoff/pending`` held no row. The console output of each run stands in
``runs/signoff/r29/`` and the figures in ``runs/signoff/r29/signoff.csv`` (commit 5c14085; until release 1.0.1 also ``runs/signoff.csv``).

.. list-table:: Sign-off figures (setup at SS; hold over SS, TT and FF in both modes; power at TT)
   :header-rows: 1

   * - level
     - setup / hold (ps)
     - drop VDD, VSS
     - power
     - cells after synthesis
   * - grs_lane
     - +13.9 / +9.3
     - 0.60%, 0.74%
     - 36.36 mW
     - 19,874
   * - grs_tile_fetch
     - +20.6 / +9.7
     - 0.54%, 0.26%
     - 92.84 mW
     - 19,999
   * - grs_top
     - +51.6 / +10.0
     - 0.92%, 1.00%
     - 283.45 mW
     - 21,423 (top's own)

The partitions' figures equal run r21's but for the lane's setup (+13.9
against +13.6 ps). The top's setup rose from +49.9 to +51.6 ps and its hold
from +8.6 to +10.0 ps; its VSS drop rose from 0.86% to 1.00% of its 1.5%.

.. list-table:: Own checks (``make checks``, 121 items)
   :header-rows: 1

   * - check
     - result
   * - flat timing over both levels
     - setup +30.1 ps (SS), hold +25.8 ps (SS) and +10.1 ps (FF), the same
       in both modes; every loaded driver annotated, and 1,235 of 1,235 top
       nets that meet a partition in the top's parasitics
   * - port budgets, every partition instance, both modes, SS and FF
     - least spare 49.1 ps for setup and 47.7 ps for hold at SS, 9.4 ps for
       hold at FF; lane 1's link wiring 1.7 ps over its share (timing
       document, "Partition ports")
   * - clock tree, flat
     - tap spread 4.8 ps (15), skew 37.8 ps (120), insertion 381.6 ps (650)
   * - clock-path slew, every tree pin, both modes, SS, TT and FF
     - worst 64.0 ps at the top, 63.0 ps in the lane, 54.3 ps in the tile
       fetch (80 ps)
   * - SLVT share
     - lane 22.0%, tile fetch 15.7%, top 7.6% (25%)
   * - hold buffers
     - lane 1.05%, tile fetch 3.43%, top 2.96% of cell area (7%)
   * - utilization at the floorplan
     - lane 61.8%, tile fetch 61.0%
   * - floorplan and scan rules, scan shift through every chain, four-state
       reset
     - pass (33 scan shift items; chain lengths as in run r21)

Equivalence of the routed netlists: ``grs_lane`` 17 s, ``grs_tile_fetch``
19 s, ``grs_top`` 12 s, all PASS.

The flow's clock report gives the taps at 147.3 to 149.2 ps (SS), a spread
of 1.9 ps, skew 29.8 ps and insertion 364.0 ps; the hub window is 342.6 to
349.5 ps (SS), 261.5 to 266.0 ps (TT) and 215.8 to 220.4 ps (FF). The
clocking document and the integration notes give these by corner.

Paths between partitions
------------------------

Worst slack of the paths through each class of partition port, from the port
budget check's flat sessions in ``make checks`` (both levels' netlists with
their own extracted parasitics), as run r23 gave them for run r21's layouts.
Hold is met on every class in both modes, by 17.9 ps at least.

.. list-table:: Flat timing by path class, worst slack in ps, run r29
   :header-rows: 1

   * - class
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - shift SS setup
     - shift SS hold
     - shift FF setup
     - shift FF hold
   * - lane 0 to lane 1, ``err_*``
     - +306.8
     - +171.3
     - +487.3
     - +77.6
     - +4627.0
     - +171.3
     - +4807.0
     - +77.6
   * - lane 1 to lane 2, ``err_*``
     - +297.2
     - +165.1
     - +481.2
     - +74.3
     - +4617.0
     - +165.1
     - +4801.0
     - +74.3
   * - lane 2 to lane 3, ``err_*``
     - +306.0
     - +172.0
     - +486.7
     - +78.3
     - +4626.0
     - +172.0
     - +4807.0
     - +78.3
   * - lane 3 to the error row
     - +117.8
     - +252.9
     - +392.1
     - +132.9
     - +4438.0
     - +252.9
     - +4712.0
     - +132.9
   * - error row to lane 0
     - +152.8
     - +271.1
     - +399.8
     - +133.1
     - +4473.0
     - +271.1
     - +4720.0
     - +133.1
   * - tile fetch to lane 0, row link
     - +117.0
     - +290.6
     - +362.7
     - +160.2
     - +4437.0
     - +290.6
     - +4683.0
     - +160.2
   * - tile fetch to lane 1, row link
     - +112.2
     - +274.3
     - +373.5
     - +141.1
     - +4432.0
     - +274.3
     - +4694.0
     - +141.1
   * - tile fetch to lane 2, row link
     - +126.0
     - +209.3
     - +392.5
     - +102.3
     - +4446.0
     - +209.3
     - +4713.0
     - +102.3
   * - tile fetch to lane 3, row link
     - +245.8
     - +189.1
     - +443.6
     - +86.8
     - +4566.0
     - +189.1
     - +4764.0
     - +86.8
   * - lane 0 to tile fetch, credit
     - +114.1
     - +378.0
     - +366.6
     - +197.3
     - +4434.0
     - +378.0
     - +4687.0
     - +197.3
   * - lane 1 to tile fetch, credit
     - +142.4
     - +352.3
     - +388.6
     - +177.4
     - +4462.0
     - +352.3
     - +4709.0
     - +177.4
   * - lane 2 to tile fetch, credit
     - +133.0
     - +360.3
     - +395.5
     - +167.9
     - +4453.0
     - +360.3
     - +4715.0
     - +167.9
   * - lane 3 to tile fetch, credit
     - +195.2
     - +303.7
     - +423.8
     - +142.2
     - +4515.0
     - +303.7
     - +4744.0
     - +142.2
   * - ``flow_advance``, four lanes
     - +117.2
     - +238.9
     - +373.3
     - +112.0
     - +4437.0
     - +238.9
     - +4693.0
     - +112.0
   * - ``flow_start``, four lanes
     - +107.0
     - +231.3
     - +375.1
     - +108.0
     - +4427.0
     - +231.3
     - +4695.0
     - +108.0
   * - ``flow_ready``, four lanes
     - +202.0
     - +109.3
     - +435.3
     - +43.1
     - +4522.0
     - +109.3
     - +4755.0
     - +43.1
   * - ``pix_data`` into the deskew, four lanes
     - +129.3
     - +56.5
     - +385.0
     - +17.9
     - +4449.0
     - +56.5
     - +4705.0
     - +17.9
   * - ``rst_n``, four lanes
     - +166.1
     - +182.1
     - +411.7
     - +81.8
     - +4486.0
     - +182.1
     - +4732.0
     - +81.8
   * - ``src_*`` into the tile fetch
     - +208.5
     - +177.2
     - +420.0
     - +87.0
     - +4528.0
     - +177.2
     - +4740.0
     - +87.0
   * - ``src_ready``
     - +98.5
     - +107.3
     - +356.9
     - +51.2
     - +4418.0
     - +107.3
     - +4677.0
     - +51.2
   * - ``cfg_*`` into the tile fetch
     - +294.5
     - +178.7
     - +472.4
     - +80.3
     - +4615.0
     - +178.7
     - +4792.0
     - +80.3
   * - ``sts_*`` from the tile fetch
     - +377.0
     - +120.6
     - +519.8
     - +43.6
     - +4697.0
     - +120.6
     - +4840.0
     - +43.6

Hand-off
--------

``make handoff NUM_CORES=2`` and ``make handoff-check NUM_CORES=2`` ran on
these layouts beside the sign-off runs. All 21 read-back steps passed:

.. code-block:: text

   handoff check: LEF macro grs_lane, class BLOCK, 66.960 x 92.880 um, 143 pins
   handoff check: LEF macro grs_tile_fetch, class BLOCK, 130.896 x 122.580 um, 715 pins
   handoff check: LEF macro grs_top, class BLOCK, 308.448 x 237.060 um, 535 pins
   handoff check: grs_lane func ss setup 9.2 ps, hold 25.8 ps
   handoff check: grs_lane func ff setup 106.6 ps, hold 10.2 ps
   handoff check: grs_tile_fetch func ss setup 10.8 ps, hold 26.8 ps
   handoff check: grs_tile_fetch func ff setup 106.2 ps, hold 10.1 ps
   handoff check: grs_top func ss setup 52.9 ps, hold 29.1 ps
   handoff check: grs_top func ff setup 187.9 ps, hold 10.2 ps
   handoff check: grs_lane.pg.v, 44765 instances written, 44765 linked
   handoff check: grs_tile_fetch.pg.v, 63272 instances written, 63272 linked
   handoff check: grs_top.pg.v, 108228 instances written, 108228 linked

Every Liberty view's ports matched the netlist's at SS, TT and FF (18, 40
and 27 ports), and no loaded driver lacked parasitics.

Release
-------

``runs/signoff.csv`` of this run was committed (5c14085), and ``make release
RELEASE_JOBS=12`` ran in the clone at that commit, one level at a time, each
into a folder of its own under ``build/release/``. It took 54 minutes (11,
14 and 29 minutes), and every figure lay within 2% of the record::

   SIGNOFF PASS grs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grs_tile_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``levels`` check read the partitions' sign-off runs above under
``build/signoff/``. The console output of the three release runs stands in
``runs/signoff/r29/LEVEL_release.txt``. Release 1.0 is declared on this run
(``runs/release_1.0.rst``).

Not run: a second build of these commits to compare layouts, and the flow
at any size other than U = 8.
