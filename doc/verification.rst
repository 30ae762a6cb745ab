Mattole-GRS verification
========================

Formal proofs
-------------

The formal proofs in ``formal/`` show three invariants of the RTL for every
input sequence that the interfaces allow: the residuals of the error diffusion
stay within their range, a lane never returns more credits than it received
words, and the tile fetch never sends a word without a credit. Each proof is
an unbounded proof by k-induction, run by SBY in prove mode with the smtbmc
engine and Yices.

A bounded check alone would not do. It is complete only at a depth of at
least the completeness threshold, which for an invariant is the diameter of
the state graph (slides "Bounded Model Checking", section "Determining the
Bound"). A band takes 4,164 steps at U = 8 and a frame any number of bands,
so no practical depth comes near that threshold. Each proof therefore runs a
bounded base case from reset and an induction step that closes the proof for
every later cycle. The induction holds only with helper assertions (lemmas)
on internal registers, which are listed with each proof. They are checked
like the properties themselves.

.. list-table::
   :header-rows: 1

   * - proof
     - top
     - U
     - base depth
     - property
   * - ``residual_range``
     - ``line_unit`` (first and inner unit), ``grs_lane``
     - any for the unit, 3 and 8 for the lane
     - 8, 10
     - every residual register within -136 to +136, level not above 15
   * - ``lane_credits``
     - ``grs_lane``
     - 3, 8, 12
     - 10
     - credits returned never exceed words received
   * - ``tile_fetch_credits``
     - ``grs_tile_fetch``
     - 3, 7, 8, 12
     - 24
     - each credit counter within 0 to C(U), no word sent without a credit

Properties are checked from the first cycle after the reset has passed the
level's own reset registers. A proof whose base case or induction fails,
errors, times out or ends undecided counts as failed.

Residual range
~~~~~~~~~~~~~~

The line unit writes its residual register on every step, with 0 on a step
that carries no pixel. The proof therefore asserts that the register lies
within -136 to +136 in every cycle after the first step that follows reset,
not only when ``residual_valid`` is high. It also asserts that the quotient
plus the step-up never exceeds 15, so that the 4-bit level never wraps.

The unit proofs take ``line_unit`` alone, once as the first unit of a lane
and once as an inner unit. Gray values, descriptors, windows and the step
pattern are free. The assumptions are these:

* a restart comes with an advance, as in the lane,
* an inner unit has ``above_valid`` high, as the lane ties it,
* on every step after the first, ``above`` lies within -136 to +136 where
  ``above_valid`` is high.

The lane proof binds the same checker into every line unit of ``grs_lane``
at U = 3 and U = 8. There the range of ``above`` is asserted instead of
assumed, because it is the residual register of the unit above. The only assumption
is that ``err_in_data`` lies within range while ``err_in_valid`` is high.
Link words, ``flow_advance`` and ``flow_start`` are free, and the register
files are cut so that their read data are free. The lane proof also checks
``err_out_data`` whenever ``err_out_valid`` is high.

The lemmas describe the carry base, which holds 256r + 5a[x] + a[x - 1] + 8
with r the remainder of g by 17. It lies within -808 to 4,920 and is at most
824 when the quotient is 15, and the lower and check bases differ from it by
exactly -4,352 and -2,184. The held residual of the line above lies in range
behind a valid pixel, and between an advance and its step the weight stage
still holds the gather stage's pixel. A cover run reaches both ends of the
residual range and the levels 0 and 15 within six steps, so the assumptions
do not exclude the extremes.

Lane credit return
~~~~~~~~~~~~~~~~~~

The property is that ``link_credit`` is never high while every word the lane
has received has already been credited. The proof takes ``grs_lane`` with the
register files cut. The harness plays the tile fetch and the top by the rules
in the table, where s is the lane's own step count after the step and P the
steps of a band.

.. list-table::
   :header-rows: 1

   * - input
     - rule
   * - link words
     - U descriptors, then 4(2U + 1) row words for each tile, data free
   * - ``link_valid``
     - only while fewer than C(U) words are outstanding
   * - ``flow_advance``
     - only when ``flow_ready`` was high three cycles earlier, or while s is
       from P - 3(2U + 2) - 1 to P - 1 or from 0 to 4, where a lane of the
       block can take drain steps without data
   * - ``flow_start``
     - only with ``flow_advance``, and only before the lane's first start or
       while s is 5 or less, since a frame of B bands ends at step PB + 5

The three cycles are the top's sample register of ``flow_ready``, its
decision and its distribution register. The drain rule covers all four
lanes, because lane k sees the drain at its own steps P - k(2U + 2) to
P - k(2U + 2) + 4. Drain steps are thus let through without data, and the
property holds for them as for any other step.

The lemmas count words and tiles. The words outstanding at the lane equal
N(U) times the whole tiles held, plus the words of the tile being received,
plus the credits due and the credit on the port. Slots fill and free in ring
order. The tiles held plus the tiles freed in the band equal the
sequencer's available count plus the tiles claimed in the band. Tile t + 1 is
claimed at step 128t + 118 and tile t is freed at step 128t + 2U + 126. While
no tile is available, the steps since the last claim plus the steps still in
flight are at most 4, except in the drain. Line unit j is active exactly from
step 2j + 1 to 2j + 4,095 and then takes pixel s - 2j. Together these show
that the oldest slot is full whenever the bottom unit frees a tile.

The runner's cover run at U = 3 shows within 40 cycles that the rules let the
lane start and become ready. A longer cover run of 185 cycles, made once
because it takes 26 minutes, reached the first tile free at cycle 162 and the
first returned credit at cycle 164, so the rules do not exclude the path that
the property is about.

Tile fetch credits
~~~~~~~~~~~~~~~~~~

For each of the four lanes, the 9-bit credit counter stays at or below C(U),
which also excludes a wrap below 0, and ``link_valid`` is high only while
fewer than C(U) words are outstanding at the lane. U = 7 is
included because it gives the largest C(U), 268. The proof takes
``grs_tile_fetch`` with the nine 256x64 macros cut to free read data. All
inputs are free except the credits, since a lane returns a credit only for a
word that it holds. The checker is bound into ``tile_fetch_lane``, so every lane
is checked in the same run.

The count takes a spent credit one cycle late and a returned credit two
cycles late. The lemma states that the count, the returned credits not yet
counted, the words between the issue and the lane, and the words outstanding
add up to C(U) plus the spent credit not yet counted. A second lemma states that the early ``credit_ok`` flag
promises a credit even without the one being returned in that cycle.

Deliberate faults
~~~~~~~~~~~~~~~~~

Each proof is also run on a copy of the RTL with one deliberate fault,
applied by the runner in the build folder, and must then fail in its base
case.

.. list-table::
   :header-rows: 1

   * - proof
     - fault
     - first failing assertion
   * - ``residual_range``
     - step-up threshold of the carry moved up by one residual unit
       (``check >= 14'sd16``)
     - residual range
   * - ``lane_credits``
     - credits due after reset set to N(U) instead of 0
     - word accounting
   * - ``tile_fetch_credits``
     - a returned credit adds 2 to the count
     - word accounting

Running the proofs
~~~~~~~~~~~~~~~~~~

``formal/run_proofs.sh`` copies the RTL and the proof files into
``build/formal/<proof>/`` for each proof, applies the fault where there is
one, and runs SBY there. It prints one line for each proof with its result,
the expected result and the time, and exits non-zero if any proof ends
otherwise. Names given as arguments select proofs by prefix, for example
``formal/run_proofs.sh lane_credits``. Two SBY runs go side by side, each
with its base case and induction, so the runner uses four threads.

.. list-table:: Results, four threads
   :header-rows: 1

   * - proof
     - result
     - time
   * - ``residual_range`` inner unit, first unit
     - pass
     - 2 s, 1 s
   * - ``residual_range`` lane, U = 3 and 8
     - pass
     - 40 s, 255 s
   * - ``residual_range`` fault
     - fail as required
     - 1 s
   * - ``lane_credits`` U = 3, 8, 12
     - pass
     - 4 s, 7 s, 7 s
   * - ``lane_credits`` fault
     - fail as required
     - 2 s
   * - ``tile_fetch_credits`` U = 3, 7, 8, 12
     - pass
     - 27 s, 35 s, 43 s, 31 s
   * - ``tile_fetch_credits`` fault
     - fail as required
     - 24 s
   * - cover runs of the three proofs
     - reached
     - 2 s, 4 s, 10 s

The whole run takes about 4 minutes.

Limits
~~~~~~

The lemmas name internal registers of ``line_unit``, ``lane_ingress``,
``lane_sequencer``, ``grs_lane`` and ``tile_fetch_lane``. A change of these
registers or of the pipeline depth makes a proof error or fail until its
lemmas are brought up to date, and the runner reports that as a failure.

The proofs leave out the following:

* the values of levels and residuals, which the testbench compares with the
  reference model,
* the contents of the row store and the staging banks, and whether the lane
  holds the data of the next 8 steps,
* the order of link words, which the lane proof assumes and which is not
  proved on the tile fetch,
* the top's flow controller itself, whose behaviour the lane proof takes as
  the rules above,
* the error row at the top,
* values of U other than those listed. The unit proofs do not depend on U.

Yices is used because every sum in the checks is 16 bits wide or less. The
unit proofs of the residual range and the lane credit proof at U = 3 and 8
were also run once with Z3 and passed as well. The lane proof of the residual
range did not finish within 5 minutes under Z3, so it rests on Yices alone.

Testbench
---------

The testbench ``grs_tb`` drives ``grs_top`` at its ports only: the source
stream, the exposure stream and the AHB-Lite bus. It programs each frame
through the registers, offers the source beats of a case and compares every
exposure beat, with its ``exp_last``, against the beats that the reference
model computed for that case. At the end of each frame it reads ``STATUS``
and ``BAND_COUNT`` and compares them with the case as well. The cases in
``tests/cases`` are generated by ``tests/gen_cases.py`` from the model in
``tests/model`` and are all for U = 8. The partitions have no bench of their
own. Their mutants are placed in the partition instances of the top and
caught by the same runs.

Two checkers run in every run. The stream checker requires ``src_tready`` and
``exp_valid`` to be low from the 7th ``clk`` edge of a core reset, to be known
outside reset, and an exposure beat to be held until it is taken. The AHB
checker requires the two-cycle ERROR response, a zero-wait OKAY outside a
data phase, known read data, and ``hreadyout`` high with ``hresp`` low from
the 3rd ``hclk`` edge of a bus reset. Each run also has a watchdog, which
reports how many source and exposure beats had moved when it expired.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - streams
     - checks besides the beats and the final status
   * - ``workload``
     - ``workload``
     - full rate, no hub stall
     - ``ID``, and every band, the first included, takes exactly P = 4,164
       cycles
   * - ``backpressure``
     - ``workload``, then ``phases``
     - random source gaps and hub stalls, then the paced source
     - ``STATUS`` and ``BAND_COUNT`` while the hub holds the last beat
   * - ``copies``
     - ``copies_none``, ``copies_one``, ``copies_full``, ``copies_dense``
     - full rate
     - ``COPY_OVERFLOW`` and ``SEGMENT_OVERFLOW``
   * - ``phases``
     - ``phases``
     - full rate
     - all 64 phase pairs
   * - ``reload``
     - ``reload_a``, then ``reload_b``
     - full rate
     - the second table read back before and after its frame
   * - ``ahb_map``
     - ``copies_none``
     - full rate
     - register map, wait states, ERROR cases, table window, accesses while
       ``BUSY``
   * - ``reset_core``
     - ``copies_one``
     - full rate
     - core reset in a frame and in each cycle of a command crossing
   * - ``reset_ahb``
     - ``copies_one``
     - full rate
     - bus reset in a frame and in each cycle of a table access, and exactly
       4 wait states for a write in the first cycle after the release
   * - ``reset_both``
     - ``copies_one``
     - full rate
     - random start state, minimum reset lengths, overlapping resets
   * - ``source_errors``
     - ``source_errors``
     - full rate
     - ``SOURCE_ERROR`` from wrong ``src_tlast`` and ``src_tuser``

The four wait states follow from the reset table in the interface
description. The access is captured on the first ``hclk`` edge after the
release, the block leaves reset on the 4th edge and completes the access on
the 5th.

Paced source. In the first and last three tiles of a band the source waits 5
to 9 cycles before each beat, and 0 to 2 cycles elsewhere. A lane needs four
cycles for the four words of a row, so in the slow tiles it catches up with
the ring and sends each row as soon as it is written. At a band end the lanes
then still hold credits, so the next band's descriptors follow the last row
word at once. The first beat of every later band is held until all but the
last 32 columns (4U beats) of the previous band have been taken. By then every lane but
lane 3 has released the rows of the old band, and the lanes wait for the
first tile of the new band with the old band's last tiles still in their
slots. The paced frame is the 4-band ``phases`` case, which follows a 3-band
frame, so its band starts meet every slot order of the row store.

Dense copy table. ``copies_dense`` has three bands of 16 copies each, so every
active list is full. Copy i of a band starts at pixel 256i + 64 and is 256
pixels wide, so every copy boundary lies inside a tile, and each list entry
is segment A in one tile and segment B in the next. The copies have different
first and end lines inside the band, and the end line 31 lets the two bottom
lines of lane 3 differ. A 49th entry meets no band, so every walk ends on a
clipped end line.

Other sizes
~~~~~~~~~~~

``make bench-range`` runs the bench at both ends of the range, U = 3 and
U = 12, in a build of its own (``build/bench_range``), leaving the U = 8 build
and its cases alone. For each size ``tests/run_range.sh`` generates the nine
cases with ``tests/gen_cases.py --units U`` into the build folder and builds
the bench with ``BENCH_LINE_UNITS`` set, which sizes the bench's constants and
the top's ``LINE_UNITS``. The ``+cases`` plusarg points the bench at the new
cases. The partitions take their size from ``DEFAULT_LINE_UNITS`` in
``grs_pkg`` rather than from the top, so the runs use a copy of that package
with the value set to U, as a hardened build sets ``LINE_UNITS`` at every
level. All ten runs then run in Verilator and in the four-state simulator.
Last, ``workload`` runs in the four-state simulator on the RTL as it stands,
with only the top's parameter set.

The runs check the same rules as at U = 8, with three scaled to the band.
The paced source holds 32 columns, and the resets that cut a running frame
come after 1500U/8 and 100U beats (1,500 and 800 at U = 8).

.. list-table:: Results, run r16
   :header-rows: 1

   * - size
     - every level at U, both simulators
     - top's parameter alone
   * - U = 3
     - 20 of 20 pass, 11.92 pixels a cycle
     - fail
   * - U = 12
     - 18 of 20 pass, ``workload`` fails in both
     - fail

Two misses stay listed:

* ``workload`` at U = 12 requires every band to take P = 4,196 cycles, the
  required rate of 4U pixels a cycle. The port carries at most 32 (see
  "Throughput" in the design plan), and bands take 7,040 and 6,994 cycles.
  The levels of every beat are correct.
* With only the top's parameter set, ``grs_top`` instantiates the four lanes
  and the tile fetch without ``LINE_UNITS``, so they stay at 8 while the top
  runs at U. Each lane's 32-bit ``pix_data`` then drives a slice of 4U bits,
  and the levels are wrong from beat 0 at U = 3 and from beat 30 at U = 12.
  Passing ``LINE_UNITS`` to the five instances would mend it. The hardened
  build is not affected, because synthesis sets ``LINE_UNITS`` at every
  level as that level's own top parameter.

Mutants
~~~~~~~

Each level was run with ``signoff run signoff/LEVEL.toml --only
bench,mutants`` before and after the changes to the bench, with the same
draw.

.. list-table:: Mutants caught
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - bar
   * - ``grs_tile_fetch``
     - all
     - 24 of 30
     - 28 of 30
     - 26
   * - ``grs_tile_fetch``
     - control
     - 16 of 20
     - 19 of 20
     - 14
   * - ``grs_lane``
     - all
     - 27 of 30
     - 28 of 30
     - 26
   * - ``grs_lane``
     - control
     - 19 of 20
     - 19 of 20
     - 14
   * - ``grs_top``
     - all
     - 27 of 30
     - 28 of 30
     - 26
   * - ``grs_top``
     - control
     - 15 of 20
     - 17 of 20
     - 14

The survivors of the first runs were caught by these checks:

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - caught by
   * - tile fetch 4, 104, top 90
     - bit errors in the active list entries 13 and 17, lane 3 unit 6 takes
       unit 7's descriptor
     - ``copies_dense``
   * - tile fetch 21
     - lane 3 puts list entry 10 in the wrong place of its rest mask
     - ``copies_dense``
   * - tile fetch 16
     - lane 1 loses a cycle between two rows of a tile when the second is
       already written
     - band period in ``workload`` (band 0 took 4,291 cycles)
   * - tile fetch 20, 109
     - lanes 2 and 1 read a row before it is written
     - paced source
   * - tile fetch 106
     - lane 2 builds the first descriptor of a band from the old list
     - paced source
   * - lane 13
     - a row primes from slot 2 before the slot is full
     - paced source
   * - top 8
     - the bus reset leaves the block one edge early
     - wait states after a bus reset (3 instead of 4)
   * - top 108
     - ``hreadyout`` low during a bus reset
     - AHB checker

Survivors
~~~~~~~~~

The survivors below change no output of the top for any input that the
interfaces allow, so no test can catch them.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - reason
   * - tile fetch 6, top 17
     - a staging bank's read register loads in every cycle (bank 7), or one
       bit of it clears in a cycle without an access (bank 4)
     - A lane takes a bank's read data only in the cycle after its own
       granted read, when the register holds the word read in either case.
   * - tile fetch 28
     - lane 1 reports idle one cycle early, with its last word still on the
       link
     - This lowers ``sts_busy`` one cycle early at the end of a frame. The
       top refuses commands until its own frame flag falls with the last
       exposure beat, which comes long after the last link word.
   * - tile fetch 91
     - lane 2's tile counter has no reset
     - The counter is read only while the lane is running, and the frame
       start that sets running also clears the counter.
   * - top 14
     - the top's start flag for lane 1 resets to 1
     - Lane 1 then sees ``flow_start`` without ``flow_advance`` in the first
       cycle after reset. A lane acts on ``flow_start`` only together with
       a step.
   * - top 94
     - the status acknowledge is set instead of held
     - Where the acknowledge is not cleared, ``status_take`` equals the
       inverted acknowledge, so setting it gives the same value as holding it.
   * - top 95
     - lane 2's word kind gets bit 1 set in cycles without a word
     - ``link_kind`` is loaded only in the cycle after a descriptor or row
       word has set the kind, so the wrong value never reaches the port.
   * - top 98
     - row 14 of lane 1 may prime when slot 0 is full, whichever slot it
       waits for
     - Rows 14 to 16 are released in the step in which the bottom unit frees
       the last tile of the band. Slots fill in ring order with the new
       band's first tile, so slot 0 is never full while the row's own slot
       still waits.
   * - lane 2
     - ``port_advance`` has no reset
     - It can be high only in the first cycles of a reset, while every
       register that it enables is held in reset or qualified by a valid
       flag that the reset clears.
   * - lane 17
     - a restart does not stop the row shift registers
     - A row starts to shift at the sixth pixel of its leader and stops at
       the band end of its last user. A frame ends with five drain steps, so
       no row is shifting when ``flow_start`` comes.
   * - lane 97
     - ``err_out_valid`` is high on every step but a restart
     - The bottom unit's residual register holds 0 after every step without
       a valid pixel. The restart step is the only exception, and the bottom
       unit never holds a pixel there. The next lane takes a valid 0 as it
       takes an invalid value, and the top does not use lane 3's flag.

Run time
~~~~~~~~

The sign-off command measured 6.1 s for the ten runs in Verilator at the tile
fetch level and 6.7 s at the top, on a loaded machine, against the limit of
40 s. Run one after another outside that command, they took 4.3 s, of which
``backpressure`` took 1.0 s and ``copies`` 0.8 s. ``tests/run_bench.sh``
passes all ten runs in Verilator and in the four-state simulator.
``make bench-range`` takes under three minutes on three threads (run r16),
most of it in the two Verilator builds.

Not checked
~~~~~~~~~~~

The bench checks cycle timing only in the band periods of the ``workload``
run and in the wait states of the bus accesses. Latencies from ``START`` to
the first beat and the length of a stall at a band start are not checked.
Sizes other than U = 3, 8 and 12 are not run, and the sign-off runs,
coverage and mutants are at U = 8 only.
