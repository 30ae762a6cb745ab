r16: bench runs at U = 3 and U = 12
===================================

The testbench was run at both ends of the ``LINE_UNITS`` range with
``make bench-range`` (``tests/run_range.sh``), on three threads. For each size
the reference model generated the nine cases into ``build/bench_range``, and
the ten runs ran in Verilator and in the four-state simulator against a copy
of ``grs_pkg`` with ``DEFAULT_LINE_UNITS`` set to U. A last ``workload`` run
set only the top's parameter on the unchanged RTL. The U = 8 build and its
cases were not touched, and ``tests/run_bench.sh`` at U = 8 still passes
20 of 20.

.. list-table::
   :header-rows: 1

   * - size
     - cases
     - Verilator build
     - Verilator runs
     - four-state runs
     - top's parameter alone
   * - U = 3
     - 9 written, 2 s
     - 38 s
     - 10 of 10 pass, 4 s
     - 10 of 10 pass, 6 s
     - fail
   * - U = 12
     - 9 written, 5 s
     - 73 s
     - 9 of 10 pass, 15 s
     - 9 of 10 pass, 16 s
     - fail

The whole target took 2 minutes 40 seconds and ended ``38 passed, 4
failed``. A run of ``tests/run_range.sh 8`` through the same scripts passed
all 21 runs, the top's parameter included, with bands of 4,164 cycles
(31.48 pixels a cycle). The harness itself therefore adds no fault.

Rates
-----

The workload run gives these lines::

  U = 3:  FIGURE pixels_per_cycle 11.9185
          band period 4124 cycles, 4124 steps expected
  U = 12: FIGURE pixels_per_cycle 28.1110
          band period 6994 cycles, 4196 steps expected
          BENCH FAIL: band 0 took 7040 cycles, expected 4196 at 14794.370 ns
          BENCH FAIL: band 1 took 6994 cycles, expected 4196 at 14794.370 ns

At U = 3 every band takes exactly P cycles. At U = 12 every beat matches
the model, but a band needs 6,144 cycles for its 6,144 beats alone, and the
output room loop adds 850 more. This is the port limit that the design plan
derives under "Throughput", not a fault of the RTL. The run stays as a
listed miss against the required rate of 4U pixels a cycle.

Top parameter alone
-------------------

With only ``grs_top #(.LINE_UNITS(U))``, the lanes and the tile fetch keep
their default of 8, because ``rtl/grs_top.sv`` passes no parameter to
``u_lane_0`` to ``u_lane_3`` or ``u_tile_fetch``. A lint run shows the
mismatch at each lane::

  %Warning-WIDTHEXPAND: rtl/grs_top.sv:272:6: Output port connection 'pix_data'
  expects 32 bits on the pin connection, but pin connection's SEL generates 12 bits.

The first wrong beat at U = 3 is beat 0::

  BENCH FAIL: workload beat 0 is 0f00000000000f00000000000f000000 last 0,
  expected 00000000000000000000000000000000 last 0 at 442.000 ns

At U = 12 the first 30 beats happen to match and beat 30 is wrong. Adding
``#(.LINE_UNITS (LINE_UNITS))`` to the five instances would mend the flat
RTL. The RTL was not changed. Synthesis sets ``LINE_UNITS`` as each level's
own top parameter, so the hardened build is not affected.

Bench fix
---------

The first pass failed ``reset_ahb`` at U = 3 in both simulators::

  BENCH FAIL:  read of 01c (hsize 2, data b17b6c05) got OKAY, expected ERROR at 3030.370 ns

The bus reset was set to cut the one-band frame after 1,500 exposure beats.
A band at U = 3 has 1,536, so the frame had ended before the table read that
must be refused while ``BUSY``. The reset points of the core, bus and double
reset runs now scale with U (1500U/8 and 100U beats) and the paced source's
hold with the column (4U beats). All three are unchanged at U = 8.

.. list-table::
   :header-rows: 1

   * - run at U = 3
     - before
     - after
   * - ``reset_ahb``, Verilator and four-state
     - fail, 2 failures each
     - pass
   * - all runs at U = 3 and U = 12
     - 36 of 42 pass
     - 38 of 42 pass

Not checked
-----------

Coverage and mutants were not run at U = 3 or 12, and the flow was not run
at either size. Sizes between the ends were not run. At U = 9 the case
generator stops on its own workload check (``gray values [17, 239] never
occur``), so U = 9 has no cases and the rate at U = 9 was not measured.
