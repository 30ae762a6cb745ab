r17: repeatability of the layout builds
=======================================

Builds of one commit had given different routed layouts of the tile fetch
(setup -28.1 and -28.8 ps with 22 and 35 router faults in runs r10 and r12),
and the ECO stage's spread step had left 6 faults in one run and 4 in
another from the same inputs. Every layout session already ran at four
threads.

Cause
-----

Two builds of the lane from commit a30cd39, in two build folders, gave the
same checksum for every stage's DEF, the synthesis netlist and the final
netlist and SPEF, and the same figures. The tile fetch was then taken from
one clock tree database, copied into two folders, through the route, ECO and
final stages, with scratch copies of the stage scripts writing a DEF after
each step. The route stage's output was the same in both, but its first
detailed route ran for exactly its limit of 480 s and each later pass for
120 s. The first difference came in the ECO stage's second step (``nets``):
from the same layout at four threads the router made 18 starts within its
120 s in one build and 16 in the other, and 55 nets were wired differently.
The spread step then saw other faults (91 against 102 nets rerouted, 4
against 5 faults left), and the final layouts differed in 16 cells and 1,080
nets, with setup at +4.3 ps in both and hold at +5.1 and +5.2 ps.

Every detailed route of the route and ECO stages is bounded by
``-droute_time_limit`` (``ROUTE_TIME_LIMIT`` 480 s, ``REROUTE_TIME_LIMIT``
120 s). It counts wall time, and a route that does not close spends the
whole of it on new starts, so the wires depend on the machine's load. No
unordered iteration, seed or unpinned thread count was found in the
project's scripts.

The two closing builds of this session (run r19's second build from commit
801e11c and run r21 from 8945e18, whose layout inputs are the same) show the
same split. Floorplan, placement and clock tree of both partitions came out
with equal checksums, and the lane's route stage too. The tile fetch's route
stage left 5 faults in both but wired differently, and the lanes' final
layouts differed after the ECO stage's time-limited reroutes.

Bounds that count work
----------------------

Three ways to end the router without a clock were tried on the tile fetch's
clock tree database of run r19's second build.

.. list-table::
   :header-rows: 1

   * - bound
     - result
   * - no limit
     - the first pass had not ended after about 14 minutes, 38 starts with 8
       to 9 faults left, and was stopped
   * - ``-droute_end_iter 10``
     - the first pass ended by itself after 357 s with 5 faults, the same
       counts iteration by iteration as the time-limited pass; the second
       pass restarted at 5 faults without end and was stopped after 7
       minutes
   * - ``-droute_end_iter 10``, with ``-quick`` on later passes
     - the first pass as above; the second made 15 starts at 5 faults in 2
       minutes and was stopped

The iteration bound resets at each new start, so no option of the router
ends its later passes by a count of work. The flow therefore keeps its time
limits. The router's own behaviour is recorded in the tools notes, and the
flow's margins (timing document, "Flow margins") cover the spread between
builds: the two closing builds' partitions differed by at most 0.2 ps of
setup or hold.

Fewer faults left
-----------------

Where a build's routing draws badly, the ECO stage could leave faults that
another build clears. Run r19's second build left 3 in the tile fetch: its
``nets`` step went from 3 faults to 6, and the steps after it worked on the
worse layout, the ``area`` step reaching 107. The ECO stage now runs its
fault steps a second time from the best layout of the first round where
faults are left. On that layout the second round reached 0 faults in 7
minutes. Where the first round leaves none, as in every level of run r21,
the second round reads the layout and stops.

.. list-table:: Builds of one flow, final figures (SS setup, FF hold)
   :header-rows: 1

   * - builds
     - checksums
     - setup (ps)
     - hold (ps)
     - router faults, route / after ECO
   * - lane, a30cd39, twice
     - equal at every stage (final ``a80c734eee74``)
     - +3.5, +3.5
     - +7.7, +7.7
     - 4 / 0, both
   * - tile fetch from one clock tree database, a30cd39, twice
     - equal to the route stage (``1d99a1a62452``), then differ
     - +4.3, +4.3
     - +5.1, +5.2
     - 8 / 0, both
   * - lane, r19 second build and r21
     - equal to the route stage (``9ffc5000583c``), final differs
     - +9.2, +9.2
     - +10.2, +10.2
     - 2 / 0, both
   * - tile fetch, r19 second build and r21
     - equal to the clock tree (``3249ba78232c``), route differs
     - +10.8, +10.8
     - +10.1, +9.9
     - 5 / 3 and 5 / 0; 3 / 0 after the second round

Not checked: two builds of the top through the same flow, and a tile fetch
build without time limits to its end.
