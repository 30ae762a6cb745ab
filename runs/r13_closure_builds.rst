r13: scratch builds that closed the partitions and the top's misses
===================================================================

Every build in this record was made in a scratch folder from commit f572a61
(the outlines counted with scan flops and taps), with the flow changes that
later went into commits ae99702 (top) and 038d2b1 (partitions). The lane and
the tile fetch ran at four threads each, two at a time.

Partitions
----------

With the new outlines alone the tile fetch reached +7.4 ps and 3 router
faults (run r09: -28.8 ps and 35), and the lane +5.7 ps and 1 fault. The
global route was overfull at the south mouth of the middle channel (x 68 to
92 um, y 40 to 44 um) while the cells outside the macros used about 36% of
the free area at a placement density of 0.68. The slow path of run r09 ran
through ``net1383``, an INVx2 that drives 15 OA332x1 inputs: it met its slew
limit on the global routes and reached 473 ps after detailed routing. The
shorts that survived the ECO stage were all between two pins of one AO332x1
or OA332x1.

.. list-table:: Flow's final report, SS setup and FF hold
   :header-rows: 1

   * - build
     - setup (ps)
     - hold (ps)
     - overflow, first and after repair
     - router faults, route and after ECO
     - slew misses
   * - tile fetch, f572a61
     - +7.4
     - +6.3
     - 68 / 95
     - 4 / 3
     - 0
   * - tile fetch, padding of AO332x1 and OA332x1, slew margin
     - -8.1 at global route
     - +10.0 at global route
     - 587 / 514
     - stopped in detailed route
     -
   * - tile fetch, density 0.55, slew margin
     - +12.1
     - +3.6
     - 85 / 184
     - 3 / 3
     - 2
   * - tile fetch, with the repair after hold repair, second hold round and
       the new ECO steps
     - +12.7
     - +9.4
     - 85 / 172
     - 3 / 0
     - 0
   * - lane, f572a61
     - +5.7
     - +8.6
     - 1
     - 9 / 1
     - 0
   * - lane, padding, slew margin, new ECO steps
     - +10.1
     - +9.7
     - 0
     - 2 / 0
     - 0

Padding the pin-dense cells helped the lane and hurt the tile fetch, whose
middle channel it filled. The last faults went with the ECO step that gives
the cell under a fault its x2 drive, whose pins lie elsewhere. The sign-off
command's timing, routing and LVS groups then passed on the last tile fetch
(setup +9.1 ps, hold +10.0 ps) apart from the rows of signoff/pending that
they no longer needed.

Top
---

The top was built on the partitions' new views. Hold in shift mode went from
-53.3 ps to +32.6 ps at SS and +10.9 ps at FF at sign-off, no port was left
without a buffer, and no logic cell stayed in the channel under the lanes
(1,765 in run r09). Setup at SS fell from +42.3 ps to +12.4 ps; the worst
path, ``src_tvalid`` to ``u_ingress.tile[1]``, carries a 40 ps hold buffer
whose repair pass was not traced. Three builds of the same flow ended at
+36.3, +1.0 and +12.4 ps at sign-off, so the route stage varies widely.
The first fixed build read -35.1 ps again at sign-off, because the
functional setup repair removed the new hold buffers behind ``scan_in``
(1,151 buffers removed); they are now held.

Static drop at the top
----------------------

The drop of run r09 (4.93% VDD, 5.03% VSS against 1.5%) was rebuilt in a
scratch analysis on a copy of the sign-off command's own layout database,
with the same instance powers, resistances and sources, and gave the same
figure. The analysis loads a hardened block at the centre of each of its
supply pin shapes. The lanes' pins are whole M5 straps, so each lane's 52 mA
entered on one row across its middle.

.. list-table:: Scratch analysis of run r09's top, VDD
   :header-rows: 1

   * - model
     - drop
   * - as the sign-off command (whole straps)
     - 4.93%
   * - the same, M6 to M9 and their vias of no resistance
     - 2.05%
   * - the same, the lanes' M5 straps of no resistance
     - 0.60%
   * - an M6 pair added over each lane's middle row
     - 3.43%
   * - each lane's power spread evenly along its straps
     - 1.02%
   * - straps described as 5.4 um pieces, tile fetch at its own 93 mW
     - 0.91% (VSS 0.90%)

No top grid within the rules reached 1.5% with whole straps, because the M5
strap between the load row and the nearest M6 strap alone gave 2.05%. The
partitions' views now describe each strap as pieces of one M6 pitch. The
tile fetch's power was 0.0 W in run r09's top analysis because its own
sign-off run, whose power the top takes, ended after the top's power step.
The layouts and sign-off of this record were not rebuilt from a clean folder;
run r14 is.
