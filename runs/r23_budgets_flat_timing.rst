r23: port budgets and flat timing on run r21's layouts
======================================================

The final layouts of run r21 (commit 8945e18, ``make signoff`` from a fresh
clone) were timed flat across both levels, with each level's extracted
parasitics, in both modes at SS and FF. The same sessions measured every
partition port group from both sides against the partitions' budgets, with
the new ``checks/port_budgets.tcl``. The layouts were read in place and
nothing was rebuilt. The commands, with ``BUILD`` pointed at run r21's build
folder::

   make check-flat BUILD=<r21 build> NUM_CORES=3
   make check-budgets BUILD=<r21 build> NUM_CORES=3
   make check-clock-tree BUILD=<r21 build> NUM_CORES=3
   make check-floorplan BUILD=<r21 build>

Each flat session took 10 to 14 s and about 1 GB. Every check passed.

.. code-block:: text

   CHECK flat_timing.func.ss.setup PASS 30.1ps 0ps
   CHECK flat_timing.func.ss.hold PASS 25.8ps 0ps
   CHECK flat_timing.func.ff.hold PASS 10.1ps 0ps
   CHECK flat_timing.shift.ss.hold PASS 25.8ps 0ps
   CHECK flat_timing.shift.ff.hold PASS 10.1ps 0ps
   CHECK port_budgets.func.ss.sides PASS 44.3ps 0ps
   CHECK port_budgets.func.ff.sides PASS 9.9ps 0ps
   CHECK port_budgets.shift.ff.sides PASS 9.9ps 0ps
   CHECK port_budgets.func.ff.far PASS 40.1ps 0ps
   CHECK clock_tree.clk.tap_spread PASS 6.8ps 15ps
   CHECK clock_tree.clk.skew PASS 35.5ps 120ps
   CHECK clock_tree.clk.insertion PASS 384.2ps 650ps

The worst flat paths of the whole design lie inside the partitions (setup
inside the lanes and the tile fetch at SS, hold in the tile fetch's link
registers at FF). Every annotation item passed, with the 166 unused outputs
counted apart.

Paths between partitions
------------------------

Worst slack in ps of the paths through each class of partition port, from
the port budget sessions. Setup at FF and in the shift mode is given for
completeness, since setup is signed off at SS and the shift period is 5 ns.
Hold is met on every class in both modes. The shift mode has the same hold
figures as the functional mode, because the clock tree and the data paths
are the same.

.. list-table:: Flat timing by path class, run r21's layouts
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
     - +305.9
     - +172.1
     - +486.6
     - +78.4
     - +4626.0
     - +172.1
     - +4807.0
     - +78.4
   * - lane 1 to lane 2, ``err_*``
     - +297.0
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
     - +486.6
     - +78.3
     - +4626.0
     - +172.0
     - +4807.0
     - +78.3
   * - lane 3 to the error row
     - +119.7
     - +325.5
     - +373.3
     - +165.5
     - +4440.0
     - +325.5
     - +4693.0
     - +165.5
   * - error row to lane 0
     - +160.0
     - +262.2
     - +408.2
     - +125.4
     - +4480.0
     - +262.2
     - +4728.0
     - +125.4
   * - tile fetch to lane 0, row link
     - +101.9
     - +306.7
     - +342.1
     - +161.3
     - +4422.0
     - +306.7
     - +4662.0
     - +161.3
   * - tile fetch to lane 1, row link
     - +105.9
     - +260.6
     - +359.2
     - +134.0
     - +4426.0
     - +260.6
     - +4679.0
     - +134.0
   * - tile fetch to lane 2, row link
     - +122.1
     - +220.2
     - +387.9
     - +106.1
     - +4442.0
     - +220.2
     - +4708.0
     - +106.1
   * - tile fetch to lane 3, row link
     - +245.5
     - +192.1
     - +444.6
     - +86.6
     - +4566.0
     - +192.1
     - +4765.0
     - +86.6
   * - lane 0 to tile fetch, credit
     - +82.2
     - +405.1
     - +353.3
     - +208.1
     - +4402.0
     - +405.1
     - +4673.0
     - +208.1
   * - lane 1 to tile fetch, credit
     - +98.8
     - +390.3
     - +360.8
     - +201.8
     - +4419.0
     - +390.3
     - +4681.0
     - +201.8
   * - lane 2 to tile fetch, credit
     - +196.2
     - +303.1
     - +420.1
     - +146.6
     - +4516.0
     - +303.1
     - +4740.0
     - +146.6
   * - lane 3 to tile fetch, credit
     - +177.3
     - +319.2
     - +417.5
     - +147.0
     - +4497.0
     - +319.2
     - +4738.0
     - +147.0
   * - ``flow_advance``, four lanes
     - +119.0
     - +170.6
     - +388.2
     - +73.5
     - +4439.0
     - +170.6
     - +4708.0
     - +73.5
   * - ``flow_start``, four lanes
     - +129.5
     - +218.1
     - +381.7
     - +97.1
     - +4449.0
     - +218.1
     - +4702.0
     - +97.1
   * - ``flow_ready``, four lanes
     - +151.8
     - +80.0
     - +407.2
     - +34.9
     - +4472.0
     - +80.0
     - +4727.0
     - +34.9
   * - ``pix_data`` into the deskew, four lanes
     - +175.7
     - +65.9
     - +404.6
     - +30.2
     - +4496.0
     - +65.9
     - +4725.0
     - +30.2
   * - ``rst_n``, four lanes
     - +249.7
     - +168.4
     - +453.4
     - +67.0
     - +4570.0
     - +168.4
     - +4773.0
     - +67.0
   * - ``src_*`` into the tile fetch
     - +251.4
     - +161.4
     - +452.4
     - +74.8
     - +4571.0
     - +161.4
     - +4772.0
     - +74.8
   * - ``src_ready``
     - +112.1
     - +129.6
     - +343.8
     - +64.9
     - +4432.0
     - +129.6
     - +4664.0
     - +64.9
   * - ``cfg_*`` into the tile fetch
     - +302.8
     - +172.4
     - +480.3
     - +74.7
     - +4623.0
     - +172.4
     - +4800.0
     - +74.7
   * - ``sts_*`` from the tile fetch
     - +397.1
     - +105.2
     - +524.3
     - +41.8
     - +4717.0
     - +105.2
     - +4844.0
     - +41.8
   * - ``rst_n`` of the tile fetch
     - +331.9
     - +184.0
     - +497.7
     - +75.3
     - +4652.0
     - +184.0
     - +4818.0
     - +75.3

The least hold slack between partitions is 30.2 ps at FF, on lane 3's
``pix_data`` into the deskew. The residual hand-off between neighbouring
lanes, a short path between two taps, holds by at least 74.3 ps at FF.

Port budgets
------------

Each side is the partition's own share of the path, measured at its port
buffer and judged against the budgets of the sign-off configurations
(inputs 430 ps and -10 ps, outputs 460 ps and -30 ps, from the partition's
mean clock). The far side is the rest of the path judged against the same
figures from the other direction. The table gives the worst slack over the
four lane instances, and over the four links of the tile fetch. The scan
ports' far side is the block's own scan pins and is not judged.

.. list-table:: Slack against the port budgets in ps, run r21's layouts
   :header-rows: 1

   * - partition
     - port group
     - side, setup SS
     - side, hold SS
     - side, hold FF
     - far, setup SS
     - far, hold FF
   * - lanes
     - ``link_data``, ``link_valid``, ``link_kind``
     - +55.1
     - +105.1
     - +37.2
     - +76.6
     - +76.4
   * - lanes
     - ``link_credit``
     - +59.4
     - +80.6
     - +22.6
     - +71.1
     - +152.5
   * - lanes
     - ``err_in_data``, ``err_in_valid``
     - +54.7
     - +95.4
     - +34.4
     - +145.9
     - +68.3
   * - lanes
     - ``err_out_data``, ``err_out_valid``
     - +51.1
     - +69.4
     - +19.7
     - +114.4
     - +83.9
   * - lanes
     - ``flow_advance``, ``flow_start``
     - +89.8
     - +103.8
     - +38.9
     - +80.7
     - +63.1
   * - lanes
     - ``flow_ready``
     - +57.8
     - +80.5
     - +23.0
     - +143.7
     - +41.6
   * - lanes
     - ``pix_data``
     - +44.3
     - +60.4
     - +16.7
     - +151.6
     - +40.1
   * - lanes
     - ``rst_n``
     - +79.9
     - +108.9
     - +38.3
     - +219.7
     - +58.1
   * - lanes
     - ``scan_in``, ``scan_out`` (shift)
     - +4363.7
     - +63.3
     - +13.2
     - -
     - -
   * - tile fetch
     - ``linkK_data``, ``linkK_valid``, ``linkK_kind``
     - +62.5
     - +48.6
     - +9.9
     - +71.4
     - +101.1
   * - tile fetch
     - ``linkK_credit``
     - +65.9
     - +112.0
     - +42.2
     - +64.4
     - +130.8
   * - tile fetch
     - ``src_*``
     - +56.8
     - +68.0
     - +23.6
     - +196.0
     - +64.5
   * - tile fetch
     - ``src_ready``
     - +86.3
     - +57.9
     - +16.3
     - +74.3
     - +76.7
   * - tile fetch
     - ``cfg_*``, ``rst_n``
     - +73.4
     - +100.4
     - +35.9
     - +271.2
     - +64.2
   * - tile fetch
     - ``sts_*``
     - +52.8
     - +71.7
     - +19.1
     - +383.9
     - +45.5
   * - tile fetch
     - ``scan_in``, ``scan_out`` (shift)
     - +4372.8
     - +73.3
     - +17.8
     - -
     - -

Every lane instance and the tile fetch meet the budgets. The least side
margin is the tile fetch's link outputs at FF (9.9 ps on link 2), which the
flow's hold repair sets with its 10 ps margin.

The top's wiring was measured from the sending port buffer to the receiving
one. With the clock offsets of the built tree, the top's share is 248.2 ps
on lane 0's links and 248.0 ps on lane 1's, where the top takes 258.2 ps and
248.6 ps. These two routes are over their share by 10.0 ps and 0.6 ps. They
are covered because the tile fetch's link outputs leave 137.5 ps after its
mean clock, 62.5 ps inside their 200 ps, so lane 0's link inputs see their
data 353.4 ps after the lane's mean, within 430 ps. The sign-off
configurations were not changed. A link output budget of 490 ps on the tile
fetch would restore the split. The derivation is in "Mattole-GRS timing",
"Partition ports".

Clock arrivals
--------------

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run r14
     - run r21
   * - tap spread at SS (clock report)
     - 3.2 ps
     - 3.9 ps
   * - skew over both levels at SS (clock report)
     - 64.1 ps
     - 37.3 ps
   * - insertion at SS (clock report)
     - 398.4 ps
     - 366.4 ps
   * - hub window at SS
     - 345.4 to 358.3 ps
     - 329.4 to 344.6 ps
   * - flat setup, functional, SS
     - +9.7 ps
     - +30.1 ps
   * - flat hold at SS and FF, both modes
     - +22.7 ps, +7.7 ps
     - +25.8 ps, +10.1 ps
   * - top's wiring on lane 0's links at SS
     - 209.8 ps
     - 258.2 ps

Run r14's wiring figure was not measured by this script, so the two may not
count the same cells. In the flat sessions the registers of each partition
arrive earlier than its tap plus its own mean arrival: the lanes by about
7.8 ps and the tile fetch by 13.3 ps at SS. The port budget check reads its
means in the flat session for that reason.

Not run
-------

The flat timing was not run at TT. Only the top branch's arrival was read
at TT, in a flat session of its own.

The sign-off of run r21 was still running. Both partitions had passed, and
the top had not finished, so the whole block's power and drop are still
those of run r14.

.. code-block:: text

   SIGNOFF PASS grs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grs_tile_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of the partitions, run r21
   :header-rows: 1

   * - level
     - setup
     - hold
     - power (TT)
     - drop, VDD and VSS
   * - ``grs_lane``
     - +13.6 ps
     - +9.3 ps
     - 36.36 mW
     - 0.60%, 0.74%
   * - ``grs_tile_fetch``
     - +20.6 ps
     - +9.7 ps
     - 92.84 mW
     - 0.54%, 0.26%

The self-test ran only the new check's missing and unreadable layout cases,
by hand, and the rest of it was not run.
