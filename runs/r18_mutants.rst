r18: the surviving mutants again
================================

The mutants group ran alone at each level on commit 3f0ec8d's RTL and bench
(``signoff run signoff/LEVEL.toml --only mutants -j 3``, each with its own
output folder). The draw and the verdicts were those of run r14.

.. list-table::
   :header-rows: 1

   * - level
     - caught (all draw)
     - caught (control draw)
     - survivors
     - time
   * - grs_lane
     - 28 of 30
     - 19 of 20
     - 2, 17, 97
     - 354 s
   * - grs_tile_fetch
     - 28 of 30
     - 19 of 20
     - 6, 28, 91
     - 491 s
   * - grs_top
     - 28 of 30
     - 17 of 20
     - 14, 17, 94, 95, 98
     - 658 s

Each survivor was worked through cycle by cycle against the RTL and the
interface description. Seven can never change an output of the block they
are drawn in (for example the tile fetch's bank 7 read register loading
while its enable is low, whose data no lane takes in that cycle). Four (lane
2, 17 and 97, and tile fetch 28) change a partition port only under inputs
that the top never gives, or a flag that the top does not pass on. The
arguments stand by mutant in the verification plan. No test was added,
because no test at the top's ports can tell any of the eleven apart.

As a cross-check outside the project's scripts, the bench was built against
sign-off's own mutant netlists and every top output was compared cycle by
cycle, with and without each survivor, over the ten bench runs and 96 random
scenarios (core and bus resets at random points and lengths, stalls, source
gaps, a paced source). None of the eleven showed a difference, while four
caught mutants did. That harness is not committed, so the verification plan
rests on the arguments alone.

Not done: a bench of a partition alone, which could see the four mutants at
the partition ports. It is listed under "Not checked" in the verification
plan.
