r14: make signoff from a fresh clone
====================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
ed33d77 with an empty build folder: the two partitions side by side at four
threads each, then the top, then the sign-off command at each level one at a
time (-j 4), the own checks and the equivalence of the routed netlists.
Before the sign-off runs began, the clone was brought to commit 184ba20,
which changed only documents, ``tools/README.rst`` and one row of
``signoff/pending``; no input of a layout stage changed. The layouts took
about 27 minutes and the three sign-off runs about 100.

A first clean build of commit a136c65 was stopped after its layouts: the tile
fetch missed setup by 23.1 ps after detailed routing, the lane met it by
0.2 ps, and the top, built on that tile fetch, missed it by 164 ps with one
router fault on an H-tree tap wire. Commit ed33d77 added the timing step of
the ECO stage and kept the top's partitions and route stage as they had been
measured in run r13.

.. list-table:: Flow's final reports (SS setup, FF hold) and sign-off
   :header-rows: 1

   * - level
     - flow setup (ps)
     - flow hold (ps)
     - router faults, route and after ECO
     - sign-off
   * - grs_lane
     - +3.5
     - +7.7
     - 4 / 0
     - SIGNOFF PASS, 27 checks; setup +0.9 ps, hold +5.9 ps, drop 0.78%
   * - grs_tile_fetch
     - +4.3 (-27.5 before the timing step)
     - +4.9
     - 9 / 0
     - SIGNOFF FAIL, 25 checks passed; setup +12.5 ps, hold -0.1 ps, drop 0.42%
   * - grs_top
     - +44.4
     - +11.2
     - 0 / 0
     - SIGNOFF FAIL on ``levels`` alone, 28 checks passed; setup +41.1 ps, hold +9.8 ps, drop 0.92%

The tile fetch failed two checks:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 3 pins over; worst _21079_/A 0.3711 ns (at most 0.32),
                      u_source.data_q[117]$_DFF_P_/SI 0.3617 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.000111 ns (at least 0), src_data[166] to
                      u_source.data_q[166]$_DFF_P_/D; 1 of 7580 endpoints miss

The slow pins hang on the net of ``u_source.data_q[116]``, which the timing
step's reroutes left long; the flow's own final report lists them too, but
the flow gate does not judge slew. No electrical or hold repair runs after
the timing step yet. The hold miss is on an input whose flow figure was
+4.9 ps.

The top passed every check but ``levels``, which waits for the tile fetch.
Its static drop, 4.93% in run r09, read 0.92% with the partitions' supply
straps in pieces and the tile fetch's own power (93 mW) included; shift-mode
hold +34.1 ps at SS and +9.8 ps at FF.

The own checks and the equivalence check were first run on the same build
with ``make -k checks`` and ``make equivalence EQUIVALENCE_NETLIST=final.v``
while the top's sign-off run was still in progress, and ``make signoff`` then
ran them again. All passed apart from three floorplan items listed in
``signoff/pending`` (the tile fetch's bank rows and east link pins, and the
lanes 12 nm past the top's north core edge). ``make signoff`` ended with
these lines and exit status 2 from make, because two levels are not signed
off:

.. code-block:: text

   SIGNOFF PASS grs_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL grs_tile_fetch (not signed off): 25 passed; failed: slack, electrical; ...
   SIGNOFF FAIL grs_top (not signed off): 28 passed; failed: levels; ...
   checks PASS
   equivalence PASS

The figures of the own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, SS and FF
     - functional setup +9.7 ps (SS); hold +22.7 ps (SS) and +7.7 ps (FF) in
       both modes; every loaded driver annotated
   * - clock tree, flat
     - tap spread 4.0 ps, skew 58.7 ps, insertion 416.6 ps (``clk``)
   * - hold buffer area
     - 1.72% lane, 5.21% tile fetch, 3.11% top
   * - SLVT share
     - 8.8% lane, 13.4% tile fetch, 5.9% top
   * - utilization at the floorplan
     - 61.8% lane, 61.0% tile fetch
   * - scan shift, every chain
     - no mismatch
   * - four-state reset, RTL and netlist
     - no control output unknown
   * - clock slew
     - nothing to judge: no SDC sets a clock-path slew limit
   * - equivalence of the routed netlists
     - lane, tile fetch and top proven
