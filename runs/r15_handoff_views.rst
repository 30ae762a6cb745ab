r15: hand-off views from the r14 layouts
========================================

``make handoff`` and then ``make handoff-check`` were run on the final
layouts of run r14 (commit ed33d77), with the hand-off make include and
scripts that this record comes with. The layouts were not rebuilt. Each
level's ``final.odb``, ``final.def``, ``final.gds`` and ``final.spef`` and
the partitions' abstract views were those of run r14, linked or copied into
an empty build folder. The constraints and ``flow/load.tcl`` are the same
files that made those layouts. Both targets ran at two threads
(``NUM_CORES=2``): the views of all three levels took 2 minutes 1 second in
fifteen layout sessions, and the read-back took 31 seconds.

The partitions' LEF and their Liberty at all three corners came out
identical to the files of run r14's abstract step, which the top was built
with. The top's views are new.

Read-back
---------

Every one of the 21 steps passed, and ``make handoff-check`` exited 0.

.. list-table::
   :header-rows: 1

   * - level
     - LEF macro
     - Liberty ports against the netlist
     - physical netlist, instances linked
     - loaded drivers without parasitics
   * - grs_lane
     - 66.960 x 92.880 um, 143 pins
     - 18 ports (7 buses), match at SS, TT and FF
     - 45,374 of 45,374
     - 0 (25 unused outputs have no net)
   * - grs_tile_fetch
     - 130.896 x 122.580 um, 715 pins
     - 40 ports (16 buses), match
     - 63,025 of 63,025
     - 0 (3)
   * - grs_top
     - 308.448 x 237.060 um, 535 pins
     - 27 ports (9 buses), match
     - 112,419 of 112,419
     - 0 (65)

.. code-block:: text

   handoff check: LEF macro grs_top, class BLOCK, 308.448 x 237.060 um, 535 pins
   handoff check: Liberty grs_top_ff, cell grs_top, 533 pins
   handoff ports: build/handoff/grs_tile_fetch/grs_tile_fetch_ss.lib: 40 ports (16 buses) against 40, match
   handoff check: grs_top func ss setup 44.3 ps, hold 34.2 ps
   handoff check: 65 drivers without parasitics, 0 of them with a load, 0 in part
   HANDOFF grs_top physical-netlist PASS

The top's timing read links the partitions through their hand-off Liberty.
The slack read with the written SDC:

.. list-table:: Worst slack, flow's final report, sign-off (run r14) and hand-off read-back
   :header-rows: 1

   * - level
     - SS setup, flow (ps)
     - SS setup, sign-off (ps)
     - SS setup, hand-off (ps)
     - FF hold, flow (ps)
     - hold, sign-off (ps)
     - FF hold, hand-off (ps)
   * - grs_lane
     - +3.5
     - +0.9
     - -0.3 (TNS -0.3)
     - +7.7
     - +5.9
     - +7.7
   * - grs_tile_fetch
     - +4.3
     - +12.5
     - -5.5 (TNS -7.5)
     - +4.9
     - -0.1
     - +2.7
   * - grs_top
     - +44.4
     - +41.1
     - +44.3
     - +11.2
     - +9.8
     - +11.2

In scan shift mode setup was above 4.3 ns in the partitions and +201.0 ps at
the top, and hold equalled the functional figure at every level.

Port budgets with the written SDC
---------------------------------

Both partitions read negative setup at SS on a port path. The lane's is the
input ``link_data[26]`` and the tile fetch's the output ``link1_data[27]``.
The data arrive as in the flow's report (393.5 ps at the tile fetch's
output). The difference is the register that stands for the mean clock
arrival. The flow's final step reads the constraints after the clock tree
but before the parasitics, and so picks its reference register on timing
without wires. The hand-off picks it on the extracted layout over all three
corners. In the tile fetch that register's clock arrives within 0.1 ps of
the mean at every corner (194.3 against 194.4 ps at SS), while the flow's
arrives 3.8 ps later on the capture side and shares more of the tree with
the launching register (15.0 ps of reconvergence credit against 8.9 ps).
Together that is about 10 ps, the gap between +4.3 and -5.5 ps. Sign-off chooses its
own register at each corner.

The layouts were not changed, so both misses stand. They are port budgets
between the partitions and the top's wiring, which the flat check of run
r14 timed across both levels at +9.7 ps setup. Reading the parasitics before
the constraints in the flow's final step would bring its port figures close
to the hand-off's.

Bad input
---------

A copy of the lane's views in which ``grs_lane_ss.lib`` lacks the pin
``flow_start`` failed the port comparison, and the target exited 2:

.. code-block:: text

   $ make grs_lane-handoff-check HANDOFF=build/handoff_bad
   HANDOFF grs_lane lef-liberty PASS
   ...
   HANDOFF grs_lane liberty-ports FAIL (see build/handoff_bad/check/grs_lane/liberty-ports.log)
   handoff ports: build/handoff_bad/grs_lane/grs_lane_ss.lib: flow_start: input in the netlist, missing
   handoff ports: build/handoff_bad/grs_lane/grs_lane_ss.lib: 17 ports (7 buses) against 18, differ
   HANDOFF grs_lane physical-netlist PASS

A second copy whose SPEF lacks the first net failed all four timing steps
with ``26 drivers without parasitics, 1 of them with a load``. A folder
without views failed every step, and ``make handoff`` on a build folder
without layouts stopped with ``handoff: no .../final.odb, build the layouts
first``. Note that the Liberty without ``flow_start`` still passed the
``lef-liberty`` step, which only reads the file.

Not run
-------

- No DRC or LVS was run on the hand-off GDS or the physical netlist. They are
  the r14 layouts, which sign-off found clean at every level.
- The SDC files were read back by the router's timer alone, not by another
  static timing tool.
- No worst-case or best-case RC corner exists, because the kit's extraction
  rules hold one model.
- The Liberty models were not compared against flat timing of a level.
- ``make handoff`` is not part of ``make ci`` or ``make signoff``.
