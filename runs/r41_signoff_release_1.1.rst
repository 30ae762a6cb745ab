r41: release 1.1's clean build and sign-off
===========================================

Run r41 was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit a42c6d8 with an empty build folder, the commit that keeps the line
unit's descriptor slots as a packed array after run r39. ``make layouts``
built every level in 20 minutes beside the end of run r39, and ``make
signoff`` then found them up to date and judged them from 20:37 to 23:13, with CI (runs r43 and r44)
and a second build (run r42) on the machine at the same time. It wrote
``runs/signoff.csv``.

Every level reads SIGNOFF PASS::

    SIGNOFF PASS grs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grs_tile_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks passed (121 items) and so did the equivalence of every routed
netlist with its RTL. The proof of the gated RTL against release 1.0.1's
RTL passed at every level, but ``make signoff``'s gating verdict failed,
because the broken copy's proof, which must end with a difference, ended
undecided after 1,454 s (exit 2)::

    GATING grs_lane broken release FAIL 1454

The checker's own lines of both runs are in the Tools document, section
"Clock gating against release 1.0.1".

Rerun alone with a budget of 3,000 s (run r45, below) it ended with the
difference after 2,649 s. The broken copy now runs as a target of its own
with 3,600 s, and ``make gating-equivalence`` runs the levels' proofs.

.. list-table:: Sign-off figures, run r41 (run r32, release 1.0.1)
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - power (mW)
     - IR drop
     - SLVT
     - synthesized cells
   * - ``grs_lane``
     - +16.0 (+24.1)
     - +9.5 (+9.7)
     - 22.10 (36.24)
     - 0.33% (0.78%)
     - 3.0% (11.8%)
     - 17,895 (19,876)
   * - ``grs_tile_fetch``
     - +12.3 (+6.1)
     - +7.5 (+9.6)
     - 68.76 (92.89)
     - 0.23% (0.29%)
     - 5.6% (15.6%)
     - 18,418 (20,008)
   * - ``grs_top``
     - +13.6 (+26.6)
     - +8.9 (+10.5)
     - 195.10 (282.89)
     - 0.66% (0.92%)
     - 1.7% (8.4%)
     - 21,444 (21,361)

The power goals of the sign-off configurations passed: 195.10 mW at the top
against 255 mW, and neither partition above its release 1.0.1 figure. The
top's own cells and error row take 37.94 mW (45.05 mW). Setup and hold keep
at least +10 ps and +3 ps at every level.

Own checks: utilization 59.3% and 59.9% at the floorplan on the outline of
the freeze; hold buffers 1.28%, 4.87% and 3.48% of cell area; flat timing
over both levels +11.7 ps setup at SS and +10.1 ps hold at FF in both
modes; port budgets with at least 28.3 ps to spare at SS and 9.9 ps for hold
at FF, and every path between partitions within its share of the top's
wiring by 7.8 ps or more; tap spread 3.6 ps, skew 55.8 ps and insertion
409.8 ps over both levels at SS; clock-path slew at most 64.5 ps; every scan
chain shifts, gated registers included; no control output is unknown after
reset.

The flow's own figures after the ECO stage and recovery:

.. list-table:: Flow, run r41
   :header-rows: 1

   * - level
     - global route overflow, first / last
     - setup / hold kept (ps)
     - ECO passes, nets rerouted
     - SLVT before and after recovery
   * - ``grs_lane``
     - 2,176 / 1 tracks
     - +5.4 / +10.1
     - 1, 465
     - 17.3% to 3.0%
   * - ``grs_tile_fetch``
     - 42,106 / 4 tracks
     - +0.4 / +2.2
     - 3, 606, 6 and 2
     - 17.9% to 5.6%
   * - ``grs_top``
     - 16,158 / 2 tracks
     - +15.0 / +10.1 after recovery (+47.1 before)
     - 1, 42
     - 7.1% to 1.7%

The tile fetch's flow reads its link outputs below the flow's margins while
sign-off reads +12.3 and +7.5 ps; run r39 explains the difference. Every
level's global route still ends with a small overflow, which detailed routing
resolves with no fault.

Run r42 built commit a42c6d8 again with ``make layouts`` in another fresh
clone and empty build folder. ``make layout-digests`` gives the same 20
checksums in both builds: every level's final DEF, netlist, parasitics and
views, and its GDS without the dates that a write puts in.

On run r41's layouts ``make handoff`` and ``make handoff-check`` passed all
21 read-back steps.

Run r45 reran ``make gating-equivalence-broken`` alone, with release 1.0.1's
RTL from git and a budget of 3,000 s. The broken copy's lane netlist was
proved against release 1.0.1's RTL and ended::

    GATING grs_lane broken release FAIL 2649

with the checker's exit code 1, a difference, which is the result the test
requires.
