r43 and r44: CI with clock gates and the ECO stage that reroutes its changes
============================================================================

``.ci/run`` ran on a fresh clone of commit a42c6d8 with an empty build
folder and an empty home folder, while the sign-off run r41 judged the lane
and the tile fetch on the same machine. It ran to its end in 22 minutes 24
seconds, installation included, and ended::

    18 passed, 1 failed

The failed step was the formal proofs: with the line unit's descriptor slots
now plain registers behind a black-box gate cell, the four unit proofs of
the residual range stopped on a clock from a cut point::

    prep: ERROR: derived signal \g_slot[2].slot_clk driven by ... ($anyseq) from module line_unit is used as clock, derived clocks are only supported with clk2fflogic.

The proofs' model of the gate cell now passes its clock through (commit
2f4616f), and all 17 proofs then gave their expected result in a run of
their own. Run r44 then ran ``.ci/run`` the same way on a fresh clone of
2f4616f, while run r41 judged the tile fetch, and ended after 21 minutes
23 seconds with::

    19 passed, 0 failed

In run r43 every other step passed, the flow at full size through detailed
routing, the ECO stage, the flow gate and the equivalence of every level's
routed netlist included.

.. list-table:: Steps, minutes from the start to each step's end
   :header-rows: 1

   * - step
     - run r44
     - run r43
   * - model, own checks' self-test
     - 0.5, 0.7
     - 0.4, 0.7
   * - both partitions placed
     - 1.1
     - 1.0
   * - formal proofs
     - 7.2
     - 3.8 (failed, see above)
   * - lane: early sign-off run, flow to GDS and views, equivalence
     - 7.4, 8.8, 9.3
     - 6.7, 8.5, 9.2
   * - tile fetch: early sign-off run, flow, equivalence
     - 9.3, 15.2, 15.7
     - 9.2, 15.7, 16.4
   * - top placed
     - 16.0
     - 16.6
   * - bench, coverage and mutants: lane, tile fetch, top
     - 18.8, 19.5, 21.3
     - 19.7, 20.2, 22.0
   * - top: early sign-off run, flow, equivalence
     - 20.8, 20.8, 21.0
     - 21.9, 22.0, 22.3
   * - flow gate, floorplan rules
     - 21.0, 21.4
     - 22.3, 22.4

The flow is no longer the longest branch: the bench, coverage and mutant
runs of the three levels end last. Run r34 on release 1.0.1 was stopped
after 28 minutes with 8 steps not run, and release 1.0 took 26.0 minutes
(run r30).
