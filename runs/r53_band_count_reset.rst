r53: BAND_COUNT kept over a core reset, the top laid out again and signed off
==============================================================================

Run r53 is release 1.1.1's build. The register block kept no count over a
core reset: while core ready was low it forgot the frame parity, so the
first status word of the reset core matched, and its count of 0 was loaded
into ``BAND_COUNT`` with ``BUSY``. The interface description has the register
block keep every register over a core reset alone ("Reset of one domain
alone"), and ``BAND_COUNT`` gives the bands of the current or last frame.
Commit 504317d adds a flag that is set while core ready is low and cleared
when a ``START`` completes; while it is set, status words still give
``BUSY`` and the parity but not the count. Only the top's logic changes.

Steps, in one fresh clone with an empty build folder:

1. ``make layouts`` at commit 504317d, from 11:51. Every level was built
   to GDS by 12:00.
2. ``make signoff SIGNOFF_FLAGS=--record`` at commit 9265b35, from 12:08,
   which adds the bench, the gating proof's carried file and documents, none
   of them an input of a layout stage: make found every layout stage up to
   date by content. It ended at 13:52 and wrote ``runs/signoff.csv``.
3. ``make power-report``, ``make handoff`` and ``make handoff-check`` on the
   same build, and ``make release`` (see "Release bars").

The bench runs, the top's function groups, the CI run and the gating
proof's own tests below ran beside it, each in a folder of its own.

Bench
-----

``band_count_reset_tb`` (verification plan, "``BAND_COUNT`` over a reset of
one domain") was built twice in Verilator, once with the register block of
commit ea3b45c and once with the current one:

.. list-table:: Bench runs, Verilator from a start of zeros
   :header-rows: 1

   * - run
     - register block of ea3b45c
     - current register block
   * - ``frame_cut``
     - BENCH FAIL, 20 failures: read 0 after core ready, ``BAND_COUNT``
       reads 00000000, expected 00000001
     - BENCH PASS
   * - ``frame_ended``
     - BENCH FAIL, 20 failures: read 0, ``BAND_COUNT`` reads 00000000,
       expected 00000002
     - BENCH PASS
   * - ``bus_reset``
     - BENCH PASS
     - BENCH PASS

The sign-off command's mutant draw put no mutant in the new flag, so two
were made by hand, each one line of the register block, and run in
Verilator from a start of zeros:

.. list-table:: Hand mutants of the flag
   :header-rows: 1

   * - mutant
     - ``frame_cut``
     - ``frame_ended``
     - ``bus_reset``
   * - a completed ``START`` does not clear the flag
     - FAIL: second frame, band 0, ``BAND_COUNT`` reads 0, expected 1
     - FAIL: the same
     - PASS
   * - the flag's reset value is 1
     - PASS
     - PASS
     - FAIL: after the bus reset, band 0, ``BAND_COUNT`` reads 0, expected 1

``tests/run_partition_bench.sh grs_top`` then ran both extra benches of the
top on the current RTL: 25 passed, 0 failed (``copy_reset_tb`` 10,
``band_count_reset_tb`` 15, in Verilator from zeros, ones and a random start
and in the four-state simulator from its own and a random start). Its
Verilator build took 53 s on three threads, and each run 0.7 to 1.1 s.

``signoff run signoff/grs_top.toml -j 4 --only
lock,design,bench,coverage,mutants`` with both extra benches: PASS in each
group. Lines 99.6% and branches 98.7% by ``grs_tb`` alone; mutants 27 of 30
and 17 of 20, with the same survivors as run r50 (12, 15, 18, 94, 95, 98),
the line numbers of the register block moved by the change.

Sign-off
--------

::

    SIGNOFF PASS grs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grs_tile_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gating-equivalence PASS
    checks PASS
    equivalence PASS

.. list-table:: Sign-off figures, run r53 (run r50)
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - power (mW)
     - IR drop, worse rail
     - SLVT
     - cell area (um2)
   * - ``grs_lane``
     - +16.7 (+16.7)
     - +9.9 (+9.9)
     - 22.10 (22.10)
     - 0.34% (0.34%)
     - 3.0% (3.0%)
     - 3,065.1 (3,065.1)
   * - ``grs_tile_fetch``
     - +12.3 (+12.3)
     - +8.2 (+8.2)
     - 68.93 (68.93)
     - 0.31% (0.31%)
     - 6.4% (6.4%)
     - 3,395.5 (3,395.5)
   * - ``grs_top``
     - +14.4 (+12.1)
     - +9.3 (+9.1)
     - 194.98 (195.18)
     - 0.68% (0.81%)
     - 1.6% (1.6%)
     - 4,907.6 (4,937.0)

The partitions' GDS digests (``make layout-digests``) are those of runs r49,
r50 and r51, and every figure of their sign-off equals run r50's::

    ed657e08a76f821728adde5114022cef16cd158d9c8b48c238797f71d2ad4b74  build/grs_lane/final.gds  2881524 records
    86255b09295e17b364786a9a630dbdea7b4fb91185581cd775c418cd2653a87a  build/grs_tile_fetch/final.gds  4981041 records
    5244d62baff63cfeeaab9cba5b842953566cdc031a8aa95c3b27a03173bc322a  build/grs_top/final.gds  12687326 records

The top was synthesized and laid out again by the flow, with no ECO or
metal patch: 21,387 synthesized cells (21,458), 31,782 timed endpoints
(31,778) of which 1,110 are excepted (1,106); which four endpoints are new
was not traced. The flow read setup +16 ps and hold +10.3 ps at the top. Its global
route overflowed by 11 tracks and by 15 after repair (run r49: 18 and 31),
all horizontal on 13 gcells along the tile fetch's east edge and north-east
corner (x 210 to 220 um, y 114 to 134 um). Detailed routing started on it,
as the top's settings allow, and ended with 0 faults.

Own checks (121 items, all PASS), on the flat design over both levels:

* flat timing: setup +10.3 ps at SS, hold +23.7 ps at SS and +10.2 ps at FF,
  in both modes (run r50: the same);
* port budgets: sides 38.7 ps at SS and 13.0 ps at FF, far registers 10.3
  ps at SS (``src_ready``) and 33.5 ps at FF (run r50: 39.6, 12.3, 3.4 and
  25.7 ps); lane 0's link wiring 195.7 ps of the 211.0 ps allowed (204.7 of
  211.7);
* clock tree: tap spread 8.7 ps, skew 61.1 ps, insertion 419.1 ps (7.0,
  58.3, 413.7 ps); the flow's report: tap spread 5.2, 4.3 and 4.2 ps at SS,
  TT and FF, hub window 345.8 to 357.1 ps at SS;
* clock-path slew at most 70.1 ps at the top, 64.5 ps in the tile fetch and
  59.8 ps in the lane (run r50: 65.4 ps at most);
* hold buffers 1.29%, 5.24% and 3.47% of cell area (3.21% at the top);
* SLVT 3.0%, 6.4% and 1.6%.

The links at the top (``flow/link_report.py``): 459 repeaters and
18,114 um (464 and 18,214 um).

``make power-report``: the top's own cells and error row take 37.66 mW
(37.85), of which register clock pins 12.02, tree 4.63, memories' fixed
power 16.00 and link repeaters 0.14 mW.

``make handoff`` and ``make handoff-check``: 21 of 21 steps pass.

Gating proof
------------

The top's proof compares the gated RTL with release 1.0.1's. The release's
copy now takes the current ``rtl/ahb_register_block.sv``
(``GATING_CARRIED``), a module without clock gates, so that the proof
compares the gates alone. With the carried file every level's proof passed
in the sign-off run. The step was seen to refuse a carried file that holds
a clock gate (``GATING_CARRIED=rtl/line_unit.sv``: "holds a clock gate and
cannot be carried", exit 2) and one that the release lacks
(``rtl/no_such.sv``: "is not in the release", exit 2).

Without the carried file (``GATING_CARRIED=``), on the same partition
views, the top's proof against the release did not pass: it ran out of its
1,800 s budget (INCONCLUSIVE, exit 2) where the carried copy passes. A second
try with a 5,400 s budget (``GATING_BUDGET=5400``) ended INCONCLUSIVE too,
after 5,022 s: no relation between the registers was found, and no trace
showed a difference at an output.

CI
--

``.ci/run`` on a fresh clone of commit 9265b35 with an empty ``HOME``, beside
the sign-off run: 19 passed, 0 failed, in 1,296 s (21.6 minutes). Again on
a fresh clone of commit f7d9d71, which adds only records, documents and the
sign-off record, with the machine otherwise idle: 19 passed, 0 failed, in
926 s (15.4 minutes).

Release bars
------------

``make release`` on run r53's layouts, one level at a time, from 13:53 to
14:37::

    SIGNOFF PASS grs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grs_tile_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 16, 16 and 18 figures with ``runs/signoff.csv``
and found them equal. The output is in ``runs/signoff/r53_release/``.

What failed or was not done
---------------------------

* The top's global route still overflows after repair (15 tracks); the top's
  and the tile fetch's settings let detailed routing start on it, as in
  release 1.1.
* The tile fetch is run r50's: its flow setup (+7.4 ps) still misses the
  flow's own 15 ps margin, and its global route overflows by 2 tracks after
  repair.
* The top's proof without the carried file was not decided within 1,800 s
  nor within 5,400 s, so the difference that the fix makes is shown by the
  bench alone, not by the proof.
* ``tests/run_partition_bench.sh`` now loops over every extra bench. It was
  seen to fail on a level without a configuration (``no_such_level``: "no
  extra bench", 0 passed, 1 failed).
