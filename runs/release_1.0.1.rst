Release 1.0.1
=============

Release 1.0.1 of Mattole-GRS is declared by the commit that adds this note.
It is release 1.0's RTL with layout scripts and constraints that rebuild to
the same layouts from a clean checkout. Its figures come from runs r32 and
r33, two builds of commit d505923 in fresh clones, each from an empty build
folder, at different times and machine loads. Run r32 is one ``make
signoff``, which wrote ``runs/signoff.csv``. Run r33 built its layouts with
``make layouts`` while run r32 ran, and ran ``make signoff`` once run r32's
figures were committed (97e0ac9, which adds only those), so that its
``record`` check compares the two builds. The commits after d505923 change
records, documents and the figures, and no input of a layout stage.

Why
---

Release 1.0's commit did not rebuild to its layouts. Detailed routing and
the ECO stage's fault steps stopped on wall-clock limits, so the routed
partitions followed the machine's load, and through their views the top's
netlist did too. A clean rebuild of release 1.0's commit, reported before
this release and not in the run table, gave the top 5,129.6
um2 of cells against run r29's 4,899.3 um2, which fails the sign-off
command's ``record`` check, and the flat timing check read -9.7 ps of hold at
FF on ``src_tvalid``.

Changed since release 1.0
-------------------------

Layout scripts, constraints, sign-off configurations of the partitions and
the project's own checks. The RTL, the testbench and the locked limits are
as released.

* Detailed routing runs without a time limit, in first calls that end by
  themselves (run r31). Pin-dense cells stand clear of the partitions' M3
  strap pairs, under which every router fault of release 1.0's builds lay,
  and keep a free site on each side. The route stage runs spreading rounds
  where faults are left; none were needed.
* The ECO stage's timing step draws every wire anew after its edits, in up
  to three passes, and its fault steps run one a session from the best
  layout so far. The thread count is fixed at four.
* The tile fetch's link outputs have a 490 ps output budget, so the top's
  wiring of the row links may take 30 ps more.
* The top's ports count from the mean clock arrival at the top's own
  registers in the flat timing check as well, as in the top's sign-off and
  in the hub's clock window.
* ``make layout-digests`` lists the checksums of every level's final layout,
  netlist, parasitics and views, and of its GDS without the dates that a
  write puts in.

Signed off
----------

.. list-table:: Runs r32 and r33 (release 1.0, run r29)
   :header-rows: 1

   * - level
     - run r32
     - run r33
     - setup / hold at sign-off
   * - ``grs_lane``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks, record compared
     - +24.1 / +9.7 ps (+13.9 / +9.3)
   * - ``grs_tile_fetch``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks, record compared
     - +6.1 / +9.6 ps (+20.6 / +9.7)
   * - ``grs_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, record compared
     - +26.6 / +10.5 ps (+51.6 / +10.0)

In run r32 the ``record`` item wrote the figures, and in run r33 it compared
its figures with them. The own checks (121 items) and the equivalence of
every routed netlist with its RTL pass in both runs. The flat timing over
both levels holds every path, I/O paths included, at +9.0 ps of hold at FF
and +19.0 ps of setup at SS in both modes. The hand-off views were built and
read back in all 21 steps on a third build of the same layouts (run r31).

Repeatability
-------------

Every DEF and netlist file of the two builds, 36 over the three levels and
every stage, is byte for byte the same, and so are the partitions' views
and the top's synthesis netlist. The GDS files are the same apart from the
dates in their records. The checksums are in ``runs/r33_signoff_second.rst``.
A third build (run r31) gave the same layouts. Every level routed without a
fault in the router's first call, and no ECO fault step ran.

Known limits
------------

* The tile fetch's setup at sign-off is +6.1 ps, against +20.6 ps in
  release 1.0. After routing a trial at 460 ps read +4.6 ps, this build -3.9 ps
  and release 1.0 +10.8 ps in the flow, so the cells kept off the straps and
  the tighter link budget each cost part of it; the cause was not traced
  further. The flow's margin is not met there (+3.9 ps against 15 ps).
* Global routing of the tile fetch ends with an overflow on 141 gcell edges,
  at the south edge under the source pins and along the row channel's south
  side, which detailed routing resolves.
* The ECO stage's timing passes each route the whole level again: the tile
  fetch's three passes took 46 and 45 minutes in runs r32 and r33, with
  other builds beside them. CI runs the flow through the ECO stage, so it
  takes well over its 30-minute aim (run r34 was stopped after 28 minutes
  in the tile fetch's ECO stage).
* The limits of release 1.0 stand otherwise: the stand-in memories' timing,
  power and drop are estimates; one extraction corner; U = 8 alone in the
  flow; the surviving mutants; stock OpenROAD's grid
  generator on the top's grid script.

Not run
-------

* ``make release`` (the release bars) on these layouts.
* CI to its end on this release: run r34 was stopped after 28 minutes, with
  11 of 19 steps passed, none failed and 8 not run.
* A build at another thread count; the layouts repeat at four threads.
* The flow or sign-off at any U other than 8, and test pattern generation.
