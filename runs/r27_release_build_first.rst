r27: first release build, the top short of setup
================================================

A fresh clone of commit 03b87fe, with an empty build folder linked under
``/var/cache``, ran ``make layouts`` at four threads a level, the two
partitions side by side, beside the top's release run of run r21's layouts.
Every level reached GDS in 24 minutes.

.. list-table:: Flow figures at the final stage, SS for setup and the worse of SS and FF for hold
   :header-rows: 1

   * - level
     - setup
     - hold
     - router faults
   * - ``grs_lane``
     - +9.2 ps
     - +10.2 ps
     - 0
   * - ``grs_tile_fetch``
     - +10.8 ps
     - +10.1 ps
     - 0
   * - ``grs_top``
     - -50.4 ps
     - +10.3 ps
     - 0

The partitions were as in run r22. The top missed setup on paths from
``u_flow.step_enable`` to the deskew stages of lane 1, through chains of
buffers that the electrical repair had put on the enable's long nets.

Cause
-----

On the global routes the top stood at -5.6 ps setup and -0.9 ps hold. The
electrical repair then added 5,329 buffers (3,565 in run r21), which left
setup at -222.3 ps and hold at -8.6 ps. The setup repair reached +22.8 ps,
mostly by sizing and by taking out 902 buffers, and its own hold rounds ended
at -1.4 ps on the ``src_data`` input paths. The router then took the whole
setup repair back, because hold had ended worse than it found it (see the
notes on the tools in ``tools/``). The later hold repair met hold, but setup
stayed at -222.3 ps after the global routes, -167.6 ps after detailed
routing, and -50.4 ps after the ECO stage, whose timing step only resizes.
In run r21 hold after the electrical repair was met, and the same setup
repair stood.

Fix and trial
-------------

The route stage now repairs hold before setup wherever hold misses after the
electrical repair (commit e884681). The repair part of the route stage was
run again on this build's clock tree database of the top, at two threads,
three ways:

.. list-table::
   :header-rows: 1

   * - order on the global routes
     - after the setup repair
     - after the last hold repair
   * - as before: setup, then hold
     - -222.3 ps, hold -8.6 ps (repair taken back)
     - -222.3 ps, hold +10.0 ps
   * - setup without taking out buffers, then hold
     - +18.8 ps, hold -0.7 ps
     - not run
   * - hold, then setup, then hold (the change)
     - +31.6 ps, hold +9.9 ps
     - +31.4 ps, hold +10.2 ps

With the change the whole top stage list, from the route stage to GDS, on
this build's partition views, ended at +40.4 ps setup and +10.4 ps hold.
The partitions were then built again from their clock tree databases, since
the change is in the route stage of every level, and the top after them
(run r28, where the tile fetch failed, and run r29 with the change narrowed
to the case seen here).

Not run: the sign-off command on this build.
