r19: closure builds
===================

Two builds of every level closed the tile fetch's slew and hold and moved
the flow's margins to sign-off's reading. Both ran ``make layouts`` at four
threads in the working build folder.

First build
-----------

The first build (commit 2604261, with the ECO and final stages of a257e46)
brought:

- the ECO stage's timing step repairing slew and load, setup by sizing and
  buffer removal, then hold, then slew again, with the nets of every
  changed cell rerouted, and a layout kept for fewer electrical misses,
  more hold up to its margin, or more setup;
- margins from run r14's readings (setup 15 ps, hold 10 ps), and the route
  stage repairing setup to the same margin;
- hold repair without padding past the margin, and setup repair allowed
  more area, through the router's hooks (tools notes);
- 4x scan-out port buffers, the lane's ``scan_out[3]`` having held a 2x
  buffer at 75 ps;
- a clock-path slew limit of 80 ps, and the tree's strongest buffer for
  each memory;
- the constraints read again on the extracted wires, so that the port
  budgets count from the register that sign-off picks;
- the top's partitions on the 48 nm pin track grid.

.. list-table:: Flow's final reports (SS setup, FF hold) and the ECO stage
   :header-rows: 1

   * - level
     - after routing
     - after the timing step
     - final
   * - grs_lane
     - +8.6 / +8.3 ps
     - +8.7 / +10.1 ps
     - +8.6 / +10.1 ps
   * - grs_tile_fetch
     - -40.7 / +8.6 ps, 4 electrical misses
     - +5.6 / +10.2 ps, none
     - +5.6 / +10.2 ps
   * - grs_top
     - +45.4 / +7.2 ps
     - +45.4 / +10.2 ps
     - +45.0 / +10.2 ps

Sign-off's slack and electrical groups then read the lane at +13.9 ps setup
and +9.6 ps hold, both groups passing, and the tile fetch at +8.1 ps and
+9.7 ps, with ten pins over the 320 ps slew limit at SS in both modes:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst u_source.receiving$_SDFFE_PP0P_/SE
   0.3365 ns (at most 0.32), u_walker.list_line_first[115]$_DFFE_PP_/SE
   0.3347 ns (at most 0.32)

All ten are scan enable pins behind one 1x inverter. ``scan_en`` and
``test_mode`` are constants under both modes' case analysis, so the flow's
repair and its reports had left their nets alone: with the case analysis
lifted the same layout read 349 ps at ``u_source.receiving``. The flat
check passed (setup +18.6 ps at SS, hold +10.1 ps at FF, both modes), and
the clock slew check read every tree under 80 ps in both modes at SS, TT and
FF (worst 63.0 ps in the lane, 53.8 ps in the tile fetch, 64.9 ps at the
top's H-tree root).

Second build
------------

The second build (commit 801e11c) repaired slew and load with the test
inputs free in the route and ECO stages, and counted the misses the same way.

.. list-table::
   :header-rows: 1

   * - level
     - after routing
     - after the timing step
     - final
     - router faults, route / after ECO
   * - grs_lane
     - +9.4 / +9.8 ps
     - +9.2 / +10.1 ps
     - +9.2 / +10.2 ps
     - 2 / 0
   * - grs_tile_fetch
     - +10.7 / +4.9 ps, no electrical miss
     - +10.7 / +10.1 ps
     - +10.8 / +10.1 ps
     - 5 / 3
   * - grs_top
     - +41.3 / +7.1 ps
     - +41.3 / +10.3 ps
     - +41.2 / +10.3 ps
     - 0

The tile fetch's ECO stage left 3 router faults, where run r21 from the same
inputs left none. Run r17 gives the cause (the router's time limits) and the
ECO stage's second round, which took this layout to 0 faults.

Not run: sign-off of the second build, which run r21 replaced.
