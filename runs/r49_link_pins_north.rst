r49: the tile fetch's link pins on its north edge, taken
========================================================

Run r36 put the tile fetch's link pins on its north edge, each lane's group
over one staging bank of the north row, and moved the link registers to the
row channel's north side after global placement. Its global route then
overflowed by 1,458 tracks and the change was not taken. This run takes the
same pin plan (commits 250f0c9 and 8a0100f, from the r36 trial) and finds
the causes of that overflow. The trials were built at four threads, each
from the placement of a level whose synthesis and floorplan were those of
release 1.1, and judged at the first global route. The chosen build is a
clean ``make layouts`` of commit 6b69d31 followed by ``make checks``.

Cause and fix
-------------

The link registers were moved beside their pins only after global
placement. During it the pins pulled them to the top of the pockets between
the north macros, the nearest rows to the north edge, and their logic
followed. They are now placed at their spots and held through the first
placement, together with the source registers whose pins lie behind the
south macros (commit 185b264)::

    place: 158 input and 271 output port registers behind macros held at their spots

The placer then filled channel B's south pocket with logic of the row
channel, whose nets overflowed the pocket's mouth. Run r36 had blocked the
north pocket, which this run shows to be the wrong one. A soft blockage
over the south pocket (commit 2f481b2) leaves the row channel's logic in
the channel and the pocket to the read and write data of banks 5 and 6.

.. list-table:: Tile fetch, first global route after placement, tracks of overflow
   :header-rows: 1

   * - link pins over
     - registers held
     - soft blockage
     - overflow
     - worst place
   * - banks 0 to 3
     - yes
     - none
     - 274
     - channel B's south mouth
   * - banks 0 to 3
     - outputs only
     - none
     - 702
     - channel B's south mouth
   * - banks 0 to 3
     - yes
     - channel B's north pocket
     - 1,554 (after the clock tree)
     - channel B's south mouth
   * - banks 0 to 3
     - yes
     - both pockets of channel B
     - 1,645
     - channel C's north pocket
   * - copy table, banks 0, 2, 3
     - yes
     - channel B's south pocket
     - 1,805 (after the clock tree)
     - channel B's north mouth
   * - banks 0 to 3, macro halo 3 um
     - yes
     - channel B's south pocket
     - 1,784 (after the clock tree)
     - channel B's north mouth
   * - banks 0 to 3 (taken)
     - yes
     - channel B's south pocket
     - 2
     - channel B's north mouth

The route stage's global route after the repair was incremental: it patched
the nets that the repair had touched and ran no rounds against congestion.
In the tile fetch it left 168 tracks where the first route had 3. The stage
now routes the whole design globally again after the repair (commit
6e41969), which leaves 2. It reads the overflow from the total of the
router's final congestion table and stops before detailed routing on any
overflow. Both were seen to stop a build::

    route: the global route ends with overflow of 2 tracks on 2 gcell edges (build/grs_tile_fetch/reports/congestion_repaired.rpt); detailed routing not started
    route: the global route ends with 2001 tracks of overflow (build/grs_tile_fetch/reports/congestion_repaired.rpt); detailed routing not started

The first line came from the trial with the overflow read from the
congestion report, the second from the build with the 3 um halo and the
table's total. Neither the tile fetch nor the top reaches zero, so both set
``ALLOW_ROUTE_OVERFLOW = 1`` in their settings (commit 6b69d31) and start
detailed routing on the overflow that is left.

Results
-------

.. list-table:: Global route overflow, tracks, first route / after repair
   :header-rows: 1

   * - level
     - release 1.1 (run r41)
     - run r49
   * - ``grs_lane``
     - 0 / 0
     - 0 / 0
   * - ``grs_tile_fetch``
     - 4 / 85
     - 3 / 2
   * - ``grs_top``
     - 2 / 4
     - 18 / 31

Run r41's figures after repair are those of the incremental route that
detailed routing started from, read from the router's log. Release 1.1's
records gave the lane as 1 track, the overflow of a round before the
router's last one. At the top 23 of the 27 congested gcells lie
on the tile fetch's east edge and over its north-east corner (x 214 to 220
um, y 119 to 141 um), two at its north-west corner and two in the channel
between, all on horizontal layers. Lane 3's links turn east at the first
place. The links of lanes 0 and 1 run west past the second, beside the
repeater chains of ``pix_data`` nets to deskew stages that the placer put
west of the tile fetch. The cause at
the east edge was not traced further. Detailed routing left no fault in
the tile fetch and the top, and one in the lane, which the ECO stage
mended.

.. list-table:: Row links at the top, data, valid and kind (67 nets a lane), ``flow/link_report.py``
   :header-rows: 1

   * - lane
     - routed length, r49 (r41)
     - repeaters, r49 (r41)
     - top's wiring at SS, r49 (r32)
   * - 0
     - 117.3 to 138.1 um (273.6 to 396.9)
     - 206 (374)
     - 204.7 ps of 211.7 (265.1 of 265.5)
   * - 1
     - 52.1 to 69.5 um (191.5 to 228.5)
     - 99 (256)
     - 140.0 ps of 211.9 (238.6 of 265.4)
   * - 2
     - 12.0 to 22.9 um (100.2 to 144.8)
     - 0 (176)
     - 10.0 ps of 212.4 (235.6 of 265.9)
   * - 3
     - 63.5 to 85.1 um (89.1 to 109.0)
     - 159 (81)
     - 180.0 ps of 212.1 (97.5 of 265.7)
   * - all
     - 18,214 um (48,799)
     - 464 (887)
     -

The wiring is that of ``make check-budgets`` on the final netlists and
parasitics, with every link output on the shared 460 ps budget. The
allowance is 230 ps less the lanes' mean clock lead over the tile fetch,
18.3 ps at SS (lanes 339.3 to 340.1 ps, tile fetch 357.6 ps). The tile
fetch puts its link words on its ports 139.4 to 151.3 ps after its mean
clock, against 200 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - release 1.1 (run r41)
     - run r49
   * - link output budget
     - 490 ps
     - 460 ps, shared with every partition output
   * - tile fetch, flow setup / hold after the ECO stage
     - +0.4 / +2.2 ps
     - +7.4 / +10.2 ps
   * - lane, flow setup / hold
     - +5.3 / +10.1 ps
     - +6.0 / +10.4 ps
   * - top, flow setup / hold
     - +14.8 / +10.1 ps
     - +15.7 / +10.3 ps
   * - port budgets, least spare SS / FF; far end
     - 28.3 / 9.9 ps; 7.8 ps
     - 39.6 / 12.3 ps; 3.4 ps (``src_ready``)
   * - flat setup SS, hold FF
     - +11.7 / +10.1 ps
     - +10.3 / +10.2 ps
   * - tap spread, skew, insertion (flat, SS)
     - 3.6, 55.8, 409.8 ps
     - 7.0, 58.3, 413.7 ps
   * - SLVT share, lane / tile fetch / top
     - 3.0 / 5.6 / 1.7%
     - 3.0 / 6.4 / 1.6%
   * - hold buffers, share of cell area
     - 1.28 / 4.87 / 3.48%
     - 1.29 / 5.24 / 3.21%

All 121 own checks pass on the build. The tile fetch's worst paths in the
flow are its ``sts_table_rdata`` outputs, each with two hold buffers that
an earlier stage put in, although hold at FF keeps 30.9 ps with them. No
stage removes a hold buffer that is no longer needed, so the flow's setup
stays under its 15 ps margin.

What failed or was not done
---------------------------

* The tile fetch's global route after repair keeps 2 tracks of overflow,
  at the south-east corner of bank 1, where bank 0's read data turn north
  into channel B's north pocket to the senders' multiplexers, and the top's
  31, more than release 1.1's 4. Detailed
  routing still starts on them.
* The tile fetch's flow setup (+7.4 ps) misses the flow's 15 ps margin.
* Two more trials did not change the top: a placement region that was to
  hold the deskew in the band's east part was not honoured by the placer
  (with a group, the deskew went west instead), and routability-driven
  placement is already the placer's default.
* The links' power was not split out here; it comes from the sign-off run
  of these layouts (run r50).
