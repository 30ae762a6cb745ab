r20: partition benches
======================

Run r18 left four partition mutants that change a port of their partition
but no output of the top: lane 2, 17 and 97 and tile fetch 28. The top's
bench cannot reach them, so each partition got a bench of its own at its
ports, written from the interface description and the design plan (see
"Partition benches" in the verification plan). ``lane_tb`` checks every level
and residual of a lane against the plan's formulas, and ``tile_fetch_tb``
every link word against the source beats and the copy table rules. Both
offer their inputs throughout each reset and check the partition's outputs
in the first cycles after it.

The sign-off command runs a second bench of a level only as
``[[extra_bench]]``, which counts in the coverage and mutants checks and not
at a release. Its bench check runs only the bench of ``designs/LEVEL.json``,
which stays ``grs_tb`` through the top. The two benches were added there, and
each level then ran::

    signoff run signoff/grs_lane.toml --only bench,coverage,mutants -j 3 --out build/grs_lane_mut
    signoff run signoff/grs_tile_fetch.toml --only bench,coverage,mutants -j 3 --out build/grs_tile_fetch_mut

The RTL and the mutant draw did not change. The lane's report reads::

    PASS  mutants      2 of 2 items passed, 538 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 17 (all): rtl/lane_sequencer.sv:253: 'advance && start' stuck at 0, in the logic of u_sequencer.row_shifting
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

and its ``mutants.csv`` gives::

    2,all,caught,lane_tb.test=reset_edges,"rtl/grs_lane.sv:51: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of port_advance"
    97,control,caught,lane_tb.test=reset_edges,"rtl/grs_lane.sv:241: g_unit[7].u_unit.residual_valid stuck at 1 in ..."

.. list-table:: Mutants caught, all draw and control draw
   :header-rows: 1

   * - level
     - before (r18)
     - after (r20)
     - bar
     - time (r20)
   * - ``grs_lane``
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 26, 14
     - 539 s
   * - ``grs_tile_fetch``
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 26, 14
     - 591 s

The bench check passed 13 of 13 items at both levels and coverage stayed at
100% of lines and branches. The times are those of the whole command, in
which the three groups run side by side.

Lane 2 takes an advance in the last cycle of a reset, and the step that
follows moves ``pix_data`` and ``err_out_data`` without a step that the
lane counts. Lane 97 raises ``err_out_valid`` in the idle steps before
``flow_start``, where no residual is carried. Both fail ``lane_tb``. Lane 17
needs a ``flow_start`` within a band, and tile fetch 28 drops ``sts_busy``
one cycle after the last link word instead of two. The first input is ruled
out by the design plan and the second timing is allowed by the interface,
so no test written from them catches either, and their arguments stay in
the verification plan. Tile fetch 6 and 91 survive as before.

``tests/run_partition_bench.sh`` passed 25 of 25 runs in about 100 s on
three threads: each run in Verilator from a start of zeros, of all ones and
a random one, and in the four-state simulator from its own start and a
random one. The four mutants were also built by hand into copies of the RTL
under ``build/`` and run in Verilator from a start of zeros and of all ones.

.. list-table:: Hand-built mutants, runs failed of those run
   :header-rows: 1

   * - mutant
     - start of zeros
     - start of all ones
   * - lane 2
     - 2 of 3 (``frames`` passes)
     - 3 of 3
   * - lane 17
     - 0 of 3
     - 0 of 3
   * - lane 97
     - 3 of 3
     - 3 of 3
   * - tile fetch 28
     - 0 of 2
     - 0 of 2

Not run: the top's sign-off, whose configuration and bench did not change,
and the gatesim check, which takes only the bench of ``designs/LEVEL.json``.
At a release the partition benches do not count, and the lane's mutant
score is then that of ``grs_tb`` alone, 28 of 30 and 19 of 20.
