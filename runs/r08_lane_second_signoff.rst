r08: the lane's second full sign-off run
========================================

The lane's routed layout of run r07 went through the new ECO stage (commit
f95cb23) and the final stage of commit 2fb284a, which cleared its one M2
short, and the sign-off command was run again in full with the testbench of
commit 567aede. It passed 26 checks and failed two: the ports without a buffer, and
the missing record of figures, which the final run writes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  lvs          7 of 7 items passed, 143 s
   PASS  parasitics   3 of 3 items passed, 216 s
   FAIL  electrical   12 of 13 items passed, 216 s
           fail port_buffers: 11 ports meet logic with no buffer or pad between: err_in_data[11], err_in_data[1], err_in_data[2], err_in_data[3], err_in_data[4] and 6 more
   PASS  slack        36 of 36 items passed, 217 s
   PASS  corners      11 of 11 items passed, 217 s
   PASS  bench        13 of 13 items passed, 221 s
   PASS  crossings    2 of 2 items passed, 238 s
   PASS  macros       7 of 7 items passed, 285 s
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  routing      6 of 6 items passed, 433 s
   PASS  power        3 of 3 items passed, 540 s
   PASS  constrained  19 of 19 items passed, 550 s
   PASS  exceptions   3 of 3 items passed, 550 s
   PASS  clocks       10 of 10 items passed, 550 s
   PASS  sdc          20 of 20 items passed, 550 s
   PASS  rtl          7 of 7 items passed, 658 s
   PASS  ir           2 of 2 items passed, 687 s
   PASS  gatesim      20 of 20 items passed, 787 s
   PASS  drc          3 of 3 items passed, 817 s
   PASS  mutants      2 of 2 items passed, 905 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   figures: bench_line_units=8 bench_pixels_per_cycle=31.477 synth_cells=19874 die_area_um2=5706.5 core_area_um2=5381.3 cell_area_um2=3203.7 wire_length_um=96368 power_mw=36.415 period_ns=0.68 setup_slack_ns=0.015791 hold_slack_ns=0.005405 timed_endpoints=15838 exceptions=4 excepted_endpoints=0
   SIGNOFF FAIL grs_lane (not signed off): 26 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The port buffers were added to the flow after this run (every level's ports
through the placer's port buffering, and ``scan_en`` and the scan outputs by
hand), so the lane was placed and routed again.
