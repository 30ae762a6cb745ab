Release 1.0
===========

Release 1.0 of Mattole-GRS is declared by the commit that adds this note.
Its figures come from run r29: the layouts of every level, built from an
empty build folder in a fresh clone with the flow of commit 1ea96f1; ``make
signoff SIGNOFF_FLAGS=--record`` on them at commit b35cf1b; and ``make
release`` at commit 5c14085. The commits between 1ea96f1 and this note
change records, documents, the notes in ``tools/`` and the release target,
and no input of a layout stage.

Delivered
---------

* RTL of the three levels at U = 8 (``rtl/``), with the project's SRAM
  models; the bit-exact reference model, its nine cases and the
  self-checking testbench (``tests/``); the k-induction proofs
  (``formal/``).
* Constraints by level and mode (``constraints/``) and the sign-off
  configurations with the locked limits (``signoff/``).
* The flow from synthesis to GDS at every level (``flow/``, ``tools/``),
  which ``make layouts`` runs.
* The hand-off views of every level, built by ``make handoff`` from the
  final layouts and read back by ``make handoff-check`` (not committed; the
  integration notes list the files): merged GDS, LEF, Liberty at SS, TT and
  FF, the final netlist with and without supply pins, the SPEF of the one
  extraction corner, and the SDC of each mode.
* The specification and its documents (``doc/``): plan, interface, timing,
  floorplan, clock tree, checks, verification plan, design review and
  integration notes, and the layout pictures of run r29.
* The run records (``runs/``), the sign-off command's output of run r29 in
  ``runs/signoff/r29/`` and its figures in ``runs/signoff/r29/signoff.csv``.

Signed off
----------

.. list-table:: Run r29
   :header-rows: 1

   * - level
     - sign-off run
     - release run
     - setup / hold at sign-off
   * - ``grs_lane``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +13.9 / +9.3 ps
   * - ``grs_tile_fetch``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +20.6 / +9.7 ps
   * - ``grs_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +51.6 / +10.0 ps

The own checks (121 items) and the equivalence of every routed netlist with
its RTL pass, and the hand-off views read back in all 21 steps.

Known limits
------------

* The memories are the kit's stand-in macros, with a typical timing view
  alone (derated by 10% at both ends) and power taken from their Liberty and
  the grid's allowance, so their timing, power and drop are estimates.
* ASAP7 gives one set of extraction rules, so one SPEF serves every corner.
* Above U = 8 the 128-bit exposure stream bounds the rate: U = 12 runs at
  28.1 pixels a cycle against the required 48 (run r25). U = 3 and U = 12
  were run in the bench only; the flow was run at U = 8 alone, and U = 9
  has no cases. The size is set in ``grs_pkg``; ``grs_top`` refuses its own
  parameter alone.
* Detailed routing stops on a wall-clock limit, so two builds of one commit
  can differ after routing (run r17). In this release's build the lane's
  routed layout equalled run r21's byte for byte and the tile fetch's did
  not; sign-off figures of both partitions equalled run r21's.
* The top's wiring of lane 1's links takes 1.7 ps more than its share of the
  port budget; the tile fetch's unused output budget covers it, and the flat
  timing passes.
* The lane's SLVT share is 22.0% against the 25% limit.
* Lane mutant 17 and tile fetch mutant 28 survive, because the specification
  allows what they do; seven survivors are argued equivalent in the
  verification plan.
* The ECO stage's fault steps each start from the layout that the step
  before left, so a step can worsen the faults of the next (run r28).
* Stock OpenROAD's grid generator stops on the top's grid script (see
  ``tools/``).

Not run
-------

* A second build of the release commit, to compare layouts.
* The flow or sign-off at any U other than 8.
* Test pattern generation: the scan chains are checked by shifting
  (own check), not by fault coverage.
* The partition benches, which count for coverage and mutants in the
  partitions' own runs, do not count at a release.
* CI on the release commit is the landing's; run r22 measured 24.9 minutes
  from a fresh clone, and the CI service reported 34.9 minutes for commit
  8031bb3, against the aim of 30.
