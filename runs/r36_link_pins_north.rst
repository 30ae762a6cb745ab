r36: the tile fetch's link pins on its north edge
=================================================

In release 1.0.1 the tile fetch's row-link pins stood on its east edge,
although the lanes stand north of it. Lane 0's links ran 274 to 390 um at
the top with 3 to 9 repeaters a net (run r14), and lane 0's link wiring took
265.1 ps of the 265.5 ps allowed (run r32). That needed a 490 ps output
budget on the link outputs, which drew the link registers to their pins and
put 167 of the 268 link output nets through hold buffers. This run moved the
pins to the north edge, returned the links to the shared 460 ps budget and
made the route stage refuse a global route with overflow. It was built on a
branch of release 1.0.1 (commit 94014c2) with ``ECO_TIMING_PASSES=1`` and
``ALLOW_ROUTE_OVERFLOW=1`` (below), at four threads.

The change was not taken into release 1.1. The tile fetch's global route
overflowed by 1,458 tracks after repair against 166 before, its setup after
the repair on global routes fell from +1.1 to -48.1 ps, and its detailed
route had not ended after the first 1,151 s with 57 faults. Release 1.1
keeps release 1.0.1's pin plan, its 490 ps link output budget and its route
stage. The trial's scripts (the pin script's north-edge groups, the place
stage's move of output registers past macros, a soft blockage in channel
B's north pocket and the route stage's overflow stop) are not in this
repository, so this run does not rebuild from it; the record keeps what it
showed.

What changed
------------

Each lane's 68 link pins stand on M5 over one staging bank of the north row,
lane 0 over bank 0 to lane 3 over bank 3, at a pitch of 0.24 um on tracks
clear of the M5 strap pairs ("Mattole-GRS floorplan", "Tile fetch"). The
place stage now moves an output port register with its port buffer to the
far side of a macro that stands between it and its pin, as it already did
for inputs, so the link registers stand on the row channel's north side
straight under their pins::

    place: 364 input port registers moved beside their pins
    place: 271 output port registers moved to the far side of the macros before their pins

The first try reached only 177 registers, because synthesis puts a buffer
and an inverter between some link registers and their port buffer, and the
trace stopped after three cells. It now follows up to five on outputs. The
registers left behind stood in channel C's north pocket.

The route stage reads the overflow of the first and of the repaired global
route from their congestion reports, prints both, and stops before detailed
routing when the repaired route has any. ``ALLOW_ROUTE_OVERFLOW=1`` lets a
trial go on with a warning.

Congestion
----------

Release 1.0.1's tile fetch (commit 94014c2, global route rebuilt for this
run) ends its first global route with::

    [INFO GRT-9010] 114 gcell edges exceed the adjusted capacity by 141 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (66.1, 41.0) (68.4, 43.3) um: 124% of what detailed routing can fill; 9.3% of the die is above 100%.

By layer that is 21 tracks on M2, 65 on M3, 16 on M4 and 39 on M5. Of the
141 tracks, 101 are vertical at the mouth of channel B's south pocket
(x 60 to 90 um, y 39 to 44 um), and 29 horizontal in the south core margin
at the pocket's corners (x 65 and 86 um). Of the 691 nets across the mouth,
509 join logic cells alone, 177 reach the pins of banks 5 and 6, which face
the pocket, and 5 are source pins. The margin carries the read data of banks 5
and 6, whose lowest pins face the pocket, to the senders at the east edge.

With the link pins on the north edge, the link senders leave the east edge
for the middle of the row channel. Each trial below was built to the first
global route in a second folder. A soft blockage keeps the global placer's
logic out of a pocket, and every pocket so emptied sent its logic to the
next pocket, whose mouth then overflowed:

.. list-table:: Tile fetch, first global route
   :header-rows: 1

   * - link pins over
     - soft blockage
     - placement density
     - overflow
     - worst place
   * - east edge (release 1.0.1)
     - none
     - 0.55
     - 141 tracks
     - channel B's south mouth
   * - copy table, banks 0, 2, 3
     - none
     - 0.55
     - 3,987 tracks, router error
     - channel B's north pocket, 1,010 nets through 814 tracks
   * - banks 0 to 3
     - none
     - 0.55
     - 4,550 tracks, router error
     - channel B's north pocket, 1,118 nets through 814 tracks
   * - banks 0 to 3
     - channel B, both pockets
     - 0.55
     - 5,161 tracks, router error
     - channel C's north pocket, 611 nets through 453 tracks
   * - banks 0 to 3
     - channel B's north pocket
     - 0.45
     - 6,316 tracks, router error
     - channel B's south mouth
   * - banks 0 to 3
     - channel B's north pocket
     - 0.65
     - 2,176 tracks
     - channel B's south mouth
   * - banks 0 to 3, column channels 2 : 5 : 2 (B 25 um wide)
     - channel B's north pocket
     - 0.55
     - 4,287 tracks, router error
     - channel C's north pocket, 588 nets through 453 tracks
   * - banks 0 to 3 (this build)
     - channel B's north pocket
     - 0.55
     - 1,230 tracks
     - channel B's south mouth, the south margin under bank 4

Channel B's north pocket holds a soft blockage in this build. The remaining
overflow lies at the mouth of channel B's south pocket (about 760 of the
1,458 tracks after repair), where 351 nets join the pocket's logic to the
row channel, and in the south core margin under bank 4. By layer the first
route overflows by 171 tracks on M2, 400 on M3, 425 on M4 and 234 on M5.

.. list-table:: Global route overflow, tracks (gcell edges from the router's log)
   :header-rows: 1

   * - level
     - release 1.0.1, first / after repair
     - run r36, first / after repair
   * - ``grs_tile_fetch``
     - 141 (114) / 166
     - 1,230 (984) / 1,458 (1,164)
   * - ``grs_lane``
     - 0 / 0
     - 0 / 0
   * - ``grs_top``
     - 6 gcell edges (run r32)
     - 15 (15) / 7 (7), trial top

The lane's layout is unchanged: its final database is byte for byte that of
a build of commit 94014c2 in the same build folder, because no lane output
pin lies behind a macro.

The tile fetch
--------------

The tile fetch's placement reads +4.5 ps of setup (+28.8 ps for release
1.0.1's floorplan), and after the route stage's repair on the global routes
-48.1 ps and hold +8.3 ps (+1.1 and +9.2 ps), TNS -95.5 ps. The worst path
is inside lane 0's descriptor builder (``first_buffer`` to
``segment_a[3]``), with 26.5 ps of clock skew against it, not a link path.
The first detailed route ran 1,151 s and left 57 faults, and the first
round of spreading 53. The second round was still running when this record
was written, so no routed figure of the tile fetch is given.

The hold buffers on the link port nets were counted on the layout after the
route stage's repair on the global routes, which was rebuilt from each
build's clock-tree layout with the stage's steps up to detailed routing, for
release 1.0.1's commit and for this one. Only 1 of the 268 link output nets
holds a hold buffer, against 167 with the east-edge pins and the 490 ps
budget, the same count as run r32's signed-off layout. The four credit
inputs hold one each in both. The ECO stage's hold repair, which this build
did not reach, can still add some.

The top
-------

The top was built from the same branch in a second folder, with the lane's
views of this build and a tile fetch view written from the tile fetch's
clock-tree layout (its ``cts.odb`` taken as the final database, parasitics
estimated from placement) so that the top could be routed while the tile
fetch's detailed route ran. The link pins and the tile fetch's outline in
that view are those of the routed build. The top's route left no fault,
and its ECO stage kept +59.1 ps of setup and +10.3 ps of hold (run r32:
+28.3 and +9.0 ps).

Repeaters and lengths were counted on the top's final DEF along each link
net from the tile fetch's pin to the lane's, and the wiring is the top's
part of the latest path through each pin at SS, from the top's final
netlist and parasitics.

.. list-table:: Links at the top
   :header-rows: 1

   * - lane
     - routed length, r36 (r14)
     - repeaters, r36 (r14)
     - top's wiring, r36 (r32)
   * - 0
     - 120 to 163 um (274 to 390 um)
     - 224 (360)
     - 232.1 ps (265.1 ps)
   * - 1
     - 52 to 119 um (186 to 237 um)
     - 238 (260)
     - 232.2 ps (238.6 ps)
   * - 2
     - 12 to 25 um (97 to 148 um)
     - 35 (167)
     - 72.7 ps (235.6 ps)
   * - 3
     - 73 to 91 um (89 to 113 um)
     - 245 (74)
     - 206.6 ps (97.5 ps)
   * - all
     - 21,392 um of link data, valid and kind nets
     - 742, and 8 on the credits (861)
     -

The routes of lanes 0 to 2 are far shorter and lane 3's shorter, but the
repeaters fall only from 861 to 750, because the electrical repair puts 2 to
5 buffers, mostly RVT
``BUFx2`` and ``BUFx3``, on nets of 50 to 160 um. With the single 460 ps
budget the links are allowed about 235.5 ps of wiring (230 ps less run
r32's -5.5 ps offset), which lanes 0 and 1 meet by 3.4 and 3.2 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - release 1.0.1 (run r32, r14 where named)
     - run r36
   * - link repeaters at the top
     - 861 (r14)
     - 750
   * - lane 0 link length
     - 274 to 390 um (r14)
     - 120 to 163 um
   * - top's link wiring, lanes 0 to 3
     - 265.1, 238.6, 235.6, 97.5 ps
     - 232.1, 232.2, 72.7, 206.6 ps (top's part alone)
   * - link output budget
     - 490 ps
     - 460 ps, shared
   * - tile fetch setup in the flow
     - +1.1 ps after repair on the global routes, -3.9 ps after routing,
       +3.9 ps kept by the ECO stage
     - -48.1 ps after repair on the global routes; not routed
   * - hold buffers on link output nets, after the route stage's repair
     - 167 of 268
     - 1 of 268
   * - global route overflow, tile fetch / lane / top
     - 141 tracks / 0 / 6 gcell edges
     - 1,458 tracks after repair / 0 / 7 tracks (trial top)

Checks
------

The floorplan rules pass at every level: the lane on this build, the tile
fetch and the top on the trial top's folder (``pin_sides`` included). The
self-test passes all 31 cases, and its tile fetch case with ``link2_valid``
over channel B's pocket fails ``pin_sides`` as it should::

    floorplan_rules: grs_tile_fetch: pin link2_valid at x 80.000 is over no macro of the north row
    CHECK floorplan_rules.grs_tile_fetch.pin_sides FAIL 1 0

``signoff lock`` passes.

What failed or was not done
---------------------------

* The tile fetch's global route overflows far more than before (1,458
  tracks after repair against 166), so the aim of zero overflow is not met at
  the tile fetch or at the top. The trial's route stage stops there unless
  ``ALLOW_ROUTE_OVERFLOW=1`` is given, and this build used it.
* The tile fetch's detailed route had not ended by the time of this record,
  so there is no routed tile fetch: no setup or hold after routing, no ECO
  stage, GDS or views from a routed layout, and the hold buffer count is that
  of the route stage's repair before detailed routing.
* The top's figures come from a trial against a view of the placed tile
  fetch. The port budget check (``make check-budgets``) was not run, because
  it needs the routed tile fetch's netlist and parasitics, so the mean clock
  arrivals, the tile fetch's side of the link budget and the residual wiring
  were not measured again.
* The tile fetch's internal setup after repair on the global routes fell
  from +1.1 to -48.1 ps with the new placement; the cause was not traced
  beyond the worst path.
* In this run the route stage printed its overflow count as "gcell edges",
  but the figure is the number of entries in the congestion report (one a
  gcell and direction), which differs from the router's own edge count (739
  against 984 in the first route).
