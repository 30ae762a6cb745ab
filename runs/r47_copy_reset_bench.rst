r47: core resets in each cycle of a copy table write
====================================================

Review finding G12 left one case without a bench run: a core reset that
comes while a ``COPY_DATA_HI`` write is in the crossing, after the tile fetch
may already have written the entry. The interface description gives the
outcome under "Reset of one domain alone": the response is ERROR, the entry
holds the old or the new word, ``COPY_INDEX`` is not advanced, and software
writes the entry again. Commit dde622b adds the bench ``copy_reset_tb``,
which checks that outcome at the top's ports, and commit ea27aff lists its two
runs under ``[[extra_bench]]`` in the top's sign-off configuration. The
bench and its checks are described under "Copy table writes under a core
reset" in the verification plan.

The bench first times a write with no reset: 7 wait states, 15 ns from the
falling ``hclk`` edge that drives the address phase to the edge that
completes it. Each trial then writes known words to entries i - 1, i and
i + 1, and writes a new word to entry i with ``rst_n`` falling k ``clk``
periods after the address phase and held low for 15 ``clk`` periods
(10.2 ns). k runs from 0 to 40, that is from the address phase to six
``hclk`` periods past the timed completion, so the reset starts once in
every ``clk`` cycle of the crossing and two or three times in every ``hclk``
cycle. Every trial starts its address phase at the same point of the 34 ns
after which the two clocks return to the same phase. ``table_write_shifted``
starts 16 ns later in that period, 0.36 ns later against ``clk``. The runs
were::

    tests/run_partition_bench.sh grs_top
    signoff run signoff/grs_top.toml --only mutants -j 3 --out build/so_mut
    signoff run signoff/grs_top.toml --only coverage -j 3 --out build/so_cov

The first passed 10 of 10 runs: each of the two runs in Verilator from a
start of zeros, of all ones and a random one, and in the four-state
simulator from its own start and a random one. Every run gave the same
outcome at every offset. The ``table_write`` run printed, among its 41
offset lines::

    reference write: OKAY after 7 wait states, 15.00 ns from its address phase
    offset  6 ( 4.08 ns, either): ERROR, old word
    offset  7 ( 4.76 ns, either): ERROR, new word
    offset 12 ( 8.16 ns, either): ERROR, new word
    offset 13 ( 8.84 ns, either): OKAY, new word
    zones: 6 ERROR due, 17 either, 18 OKAY due
    outcomes: 7 ERROR with the old word, 6 ERROR with the new word, 28 OKAY
    BENCH PASS

.. list-table:: Outcomes of the 41 offsets
   :header-rows: 1

   * - run
     - ERROR, old word
     - ERROR, new word
     - OKAY
     - offsets with ERROR and the new word
   * - ``table_write``
     - 7
     - 6
     - 28
     - 7 to 12 (4.76 to 8.16 ns)
   * - ``table_write_shifted``
     - 6
     - 6
     - 29
     - 6 to 11 (4.08 to 7.48 ns)

After every ERROR ``COPY_INDEX`` still read i, the entry held the old or
the new word, and the entry written again got OKAY and read back the new
word. The neighbours kept their words in every trial. The first offset with
OKAY lies 6.2 ns (``table_write``) and 6.8 ns (``table_write_shifted``)
before the timed completion. The bench requires ERROR only up to 11.4 ns
before it (5 ``clk`` edges to the core logic and 3 ``hclk`` edges back, with
one more ``hclk`` edge for the response), because the interface gives the
synchronizers' worst case.

.. list-table:: Sign-off groups at the top
   :header-rows: 1

   * - group
     - result
     - with ``grs_tb`` alone
     - time
   * - mutants
     - PASS, 27 of 30 and 17 of 20, survivors 12, 15, 18, 94, 95 and 98
     - 90.0% and 85.0%
     - 766 s
   * - coverage
     - PASS, 99.56% of lines (1,358 of 1,364) and 98.65% of branches (583 of
       591)
     - 99.6% and 98.6%
     - 110 s

The survivors are those of run r41, so the new bench
catches no mutant that ``grs_tb`` misses and reaches no line that it leaves
out. Each of its runs took 0.5 s in Verilator inside the sign-off command.

Broken copies. Two copies of ``rtl/`` outside the repository, each with one
change, were built in Verilator and run from a start of zeros. In the first,
the register block adds one to ``COPY_INDEX`` when core ready falls under a
waiting ``COPY_DATA_HI`` write. Both runs failed, with one line for each
offset that got ERROR (13 and 12)::

    BENCH FAIL: offset 0: register 014 reads 00000000, expected 000000ff at 186.370 ns
    BENCH FAIL: offset 1: register 014 reads 00000025, expected 00000024 at 392.370 ns
    BENCH FAIL: 13 failures

In the second, the core's ``table_active`` flag has no reset. At offset 6
the core takes the write in the cycle in which the tile fetch enters reset,
so ``sts_table_done`` never comes and every later table access waits. Both
runs stopped at the bench's limit of 20 failures::

    BENCH FAIL: access at 01c never completed at 2230.370 ns
    BENCH FAIL: offset 6: after ERROR entry 221 reads f927f2bcf927f2bc, neither the old 1a065febc2060f10 nor the new 3a065debc0060f12 at 3034.370 ns
    BENCH FAIL: 20 failures

Not run or not covered. The gatesim check takes only the bench of
``designs/grs_top.json``, so ``copy_reset_tb`` runs on the RTL alone, and it
does not count at a release. Only the clock periods of 0.68 ns and 2 ns and
two of the 17 phases of the address phase against ``clk`` were run. The
synchronizers resolve in two edges in both simulators, so the third edge
that the interface allows after metastability is never seen. The bench
writes only. A ``COPY_DATA_HI`` read or a ``START`` under a core reset stays
with ``grs_tb``'s ``reset_core`` run, and so does a reset during a frame.
No layout stage was run.
