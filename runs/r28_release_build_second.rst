r28: second release build, the tile fetch's faults
==================================================

The clone of run r27 was moved to commit e884681, whose route stage repaired
hold before setup wherever hold missed on the global routes, and ``make
layouts`` ran again. The change is in every level's route stage, so both
partitions were routed again from their clock tree databases.

.. list-table::
   :header-rows: 1

   * - level
     - route stage
     - ECO stage
   * - ``grs_lane``
     - routed; whether hold was repaired first was not read before the log
       was overwritten by run r29
     - final +9.2 ps setup, +10.2 ps hold, 0 router faults
   * - ``grs_tile_fetch``
     - hold first (187 ends missed hold); 10 router faults left
     - stopped with an error, see below
   * - ``grs_top``
     - not reached
     - not reached

The tile fetch's ECO timing step (setup +12.1 ps, hold +9.4 ps on extracted
wires) rerouted 479 nets and left 35 faults. The first round of fault steps
got to 30; every later step left more than the kept layout (73, 98, 72, 226
and 1,062 after the nets, spread, resize, mirror and area steps), because
each step starts from the one before. The second round's area step then
stopped the router with an error on a pin without an access point
(``_33560_``, an ``AO32x1`` moved by the spread step), which ended the stage
and the build.

In runs r21 and r27 the tile fetch's route stage did not repair hold first,
left 5 faults, and the ECO stage reached 0. One build does not show whether
the order of the repairs caused the 10 and 35 faults here, since detailed
routing differs between builds (run r17).

Changes (commit 1ea96f1):

* The route stage runs the setup repair as in runs r21 and r27, and repairs
  hold and then setup again only where setup stands unchanged, short of its
  margin, with hold missed: the case of the top in run r27. On run r27's
  top clock tree database this gave +21.4 ps setup and +10.1 ps hold on the
  global routes.
* An ECO step that stops the router ends the steps, and the best layout kept
  so far is the stage's result.

The levels were then built again from their clock tree databases (run r29).
