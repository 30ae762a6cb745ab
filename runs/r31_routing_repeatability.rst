r31: detailed routing that ends by itself, and builds that repeat
=================================================================

Release 1.0's commit did not rebuild to run r29's layouts. Detailed routing
and the ECO stage's fault steps stopped on wall-clock limits, so the routed
partitions followed the machine's load, and through their views the top's
netlist and layout did too. A clean rebuild of that commit, reported
before this run and not in the run table, gave the top
5,129.6 um2 of cells and +31.1 ps of setup (4,899.3 um2 and +51.6 ps in run
r29), which fails the sign-off command's ``record`` check, and the flat
timing check read -9.7 ps of hold at FF from ``src_tvalid``. This run found
why the router did not close, made every route end by itself, and checked
that builds repeat. All layout sessions ran at four threads.

Where the faults were
---------------------

In run r29 the route stage left 5 faults in the tile fetch and 2 in the lane,
all M2 shorts in clusters of pin-dense cells (``OA332x1``, ``AO332x1``,
``AND4x1`` side by side and stacked row on row). Every one lay under a pair
of M3 straps, VDD and VSS 0.144 um apart at a pitch of 5.4 um (x = 3.924 +
5.4 k um). Under a pair the straps and the rails' vias up to M3 take the M2
and M3 room through which those cells' pins are reached.

.. list-table:: Router faults left by the first detailed route and the M3 strap pairs
   :header-rows: 1

   * - layout
     - fault x (um)
     - strap pair (um)
   * - tile fetch, run r29
     - 47.155 to 47.255 (four), 58.009
     - 47.124 and 47.268, 57.924 and 58.068
   * - lane, run r29
     - 20.209, 36.409
     - 20.124 and 20.268, 36.324 and 36.468
   * - lane, padding of six-input cells (below)
     - 46.858
     - the cell under it spans 47.124
   * - lane, wider padding (below)
     - 41.740 to 41.797 on M4 at the register file's pin edge, 47.101
     - 41.724, 47.124
   * - tile fetch, first run without time limits (below)
     - 52.591, 74.209
     - 52.524 and 52.668, 74.124 and 74.268

Global routing of the tile fetch still ends with an overflow of 141 gcell
edges, most at the south edge under ``src_data[131]`` to ``src_data[171]``
(capacity 21, usage 26) and along the row channel's south side at x 60 to
90 um. The detailed router opens them: no fault of a first call lay there.

What was tried
--------------

Each row starts from run r29's floorplans with the flow's time limits taken
out.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - AO and OA cells of six inputs and more keep one free site on each
       side (r29 padded ``AO332x1`` and ``OA332x1`` in the lane alone)
     - lane: first call ended by itself with 1 fault; a second call on its
       wires made 106 new starts at that fault in four minutes and was
       stopped. Tile fetch: stopped while at 2 faults, unfinished
   * - two sites for the eight-input cells, one for cells of five to seven
       inputs
     - lane: 4 faults (one knot on M4 at the register file's pins, one M2
       short)
   * - one site for cells of five inputs and more, lane density 0.64
     - lane: 2 faults; spreading rounds (cells near each fault padded by two
       sites, every wire drawn anew from a new global route) left 2, then 6
   * - every wire destroyed and routed anew from a new global route, no cell
       moved
     - the 4 faults of the wider padding went to 0 in 15.8 s
   * - six-input padding, and pin-dense cells moved off the M3 strap pairs
       after each legalization
     - lane and tile fetch: 0 faults in the first call (27.8 s and 187.3 s)

The last row is the flow now (``clear_straps`` and ``pad_cells`` in
``flow/load.tcl``). The legalizer puts some cells back on a pair: about 100
stay in the lane and 140 in the tile fetch, against 355 and 653 before the
move. Where a first call still leaves faults, the route stage runs up to
three spreading rounds, each a first call again; the ECO stage's fault steps
remain behind them, one a session, each from the best layout so far.

The ECO stage's timing step
---------------------------

Its edits used to be rerouted by a further call on the routed wires, which
need not end. It now draws every wire anew after its edits.

.. list-table:: Tile fetch, one timing pass after routing at -3.9 ps setup and +4.5 ps hold
   :header-rows: 1

   * - wires drawn anew
     - result
   * - on the guides of the incremental global route (overflow 483)
     - 11,000 faults after 14 minutes, stopped
   * - from a new global route
     - 0 faults; setup +0.5 ps, hold +7.2 ps, 3 slew misses, so the routed
       layout was kept

The step now runs up to three passes, each repairing the layout that the
pass before left, and keeps the best; a pass that changes no cell ends it.

Repeatability
-------------

Two builds of the partitions and the top, with a timing step of one pass
(the working tree before commit 5c2484d), ran side by side in two clones from one
synthesis netlist and outline. Every stage's DEF was equal between them, at
every level: floorplan, placement, clock tree, route, timing step, ECO and
final, and the final netlists, parasitics, partition views and the top's
synthesis netlist too. The GDS files differed only in the dates of their
records (``flow/gds_digest.py`` gives equal digests).

A third build from an empty build folder, synthesis included, with the flow
of commit d505923, gave layouts equal to those of runs r32 and r33 at every
level (``make layout-digests``). The own checks (121 items) and the hand-off
views with their read-back (21 of 21 steps) passed on it, while run r32
signed off. ``flow/gds_digest.py`` was seen to fail on a GDS cut short, and
to give another digest for a copy with one coordinate changed.

The tile fetch's link budget
----------------------------

With the 490 ps output budget on the tile fetch's link ports, the flow's
final setup of the tile fetch fell to -3.9 ps, on link outputs: 167 of the
268 link port nets pass a hold buffer (33 in run r29), since the 30 ps hold
budget and the tighter setup leave a narrow window. Budgets of 480 and 470
ps gave -0.6 and -25.3 ps after the repair on the global routes, against
+1.1 ps at 490: the step from one placement to the next is larger than the
budget's. The 490 ps budget stays.

Checks
------

The flat timing check on run r29's layouts with the top's own reference:
reference 217.7 ps at FF and 347.9 ps at SS, the top's mean in the clock
report; the figures are unchanged (hold +10.1 ps, setup +30.1 ps). The port
budget check on run r29's layouts with the 490 ps link budget: the top's
wiring may take 279.2 to 280.5 ps on the links, least spare 28.5 ps (SS);
with 560 ps in a scratch copy of the configuration it fails
(``port_budgets.func.ss.sides`` -41.5 ps). The own checks' self-test passes
31 of 31 cases; the new case, a top without a ``clk`` register, fails as it
should.
