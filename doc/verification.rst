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

In the proofs the clock gate cell passes its clock straight through
(``formal/kit_cells.sv``), so a register behind a gate loads in every cycle. For a line unit's descriptor slots,
whose data are free inputs of the unit proofs, this covers every pattern of
loads. For the walker's active list in the tile fetch proof it replaces the
list with whatever the walker offers in each cycle, which the credit
property does not read. Gated memories are black boxes already.

Clock gates
-----------

The clock gates change no function, and three kinds of check show it. The
testbench runs on the gated RTL and on the synthesized and routed netlists
with the kit's model of the gate cell, in which a gated register takes the
data of the edge that opened its gate, as the cell does. The equivalence
check proves each level's netlist equal to its gated RTL, with the gates
present as the same cells on both sides. The gated RTL is proved equal to
release 1.0.1's ungated RTL at every level's ports with scan off (run r38).
The scan shift check shifts every chain with ``test_mode`` high, through the
gated registers, and the four-state reset run checks that no control output
is unknown after reset with the gates' latches starting unknown.

The clock gates added after release 1.0.1 are proved to leave every level's
outputs unchanged with scan off. At each level the equivalence checker
proves one netlist of the gated RTL, with the memory models built from
registers, against release 1.0.1's RTL and against the gated RTL, both ways
from reset. Together the two proofs give every state of either RTL after
reset a state of the other with the same outputs for every input sequence.
The memory models stand in for the macros, because a black box would see a
different clock pin, and they show that a memory that holds its contents and
read data while not enabled needs no clock then. ``make
gating-equivalence`` takes release 1.0.1's RTL from git into the build
folder and runs the three levels. The release's copy takes the current
``ahb_register_block``, which keeps ``BAND_COUNT`` over a core reset since
release 1.1 and holds no clock gate, so that the top's proof still compares
the gates alone; the fix itself is checked by ``band_count_reset_tb``. ``make gating-equivalence-broken`` runs the
proofs' own test, a broken copy whose descriptor slot gates compare against
the wrong slot and which must end with a difference.
It took about 14 minutes on four threads (run r38). ``make signoff`` runs it
beside the partitions' sign-off runs, and fails unless it passes; CI does not
run it. The top's proof reads the partitions' slow-corner views from the
build folder.

Testbench
---------

The testbench ``grs_tb`` drives ``grs_top`` at its ports only: the source
stream, the exposure stream and the AHB-Lite bus. It programs each frame
through the registers, offers the source beats of a case and compares every
exposure beat, with its ``exp_last``, against the beats that the reference
model computed for that case. At the end of each frame it reads ``STATUS``
and ``BAND_COUNT`` and compares them with the case as well. The cases in
``tests/cases`` are generated by ``tests/gen_cases.py`` from the model in
``tests/model`` and are all for U = 8. At the partition levels the sign-off
command places each mutant in the partition instances of the top, so the same
runs serve every level. Each partition also has a bench of its own, described
under "Partition benches".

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
with only the top's parameter set, which the design does not accept (see
"Sizes and names" in the design plan).

The runs check the same rules as at U = 8, with three scaled to the band.
The paced source holds 32 columns, and the resets that cut a running frame
come after 1500U/8 and 100U beats (1,500 and 800 at U = 8).

.. list-table:: Results, run r25 (run r16 before the size check)
   :header-rows: 1

   * - size
     - every level at U, both simulators
     - top's parameter alone
   * - U = 3
     - 20 of 20 pass, 11.92 pixels a cycle
     - fail, stopped at elaboration
   * - U = 12
     - 18 of 20 pass, ``workload`` fails in both
     - fail, stopped at elaboration

Two misses stay listed:

* ``workload`` at U = 12 requires every band to take P = 4,196 cycles, the
  required rate of 4U pixels a cycle. The port carries at most 32 (see
  "Throughput" in the design plan), and bands take 7,040 and 6,994 cycles.
  The levels of every beat are correct.
* With only the top's parameter set, the four lanes and the tile fetch stay
  at the package's 8 while the top runs at U. In run r16, before the size
  check, each lane's 32-bit ``pix_data`` drove a slice of 4U bits and the
  levels were wrong from beat 0 at U = 3 and from beat 30 at U = 12, with no
  warning. Since the size check (run r25) the four-state simulator stops at
  elaboration with the check's message::

    grs_top: LINE_UNITS is 3 but the partitions are built at
    grs_pkg::DEFAULT_LINE_UNITS = 8

  The run stays in, and fails, as the check's bad input. The hardened build
  is not affected, because synthesis sets ``LINE_UNITS`` at every level as
  that level's own top parameter.

Partition benches
~~~~~~~~~~~~~~~~~

``lane_tb`` and ``tile_fetch_tb`` in ``tests/`` each drive one partition at
its own ports and play the blocks around it. They reach partition inputs that
the top never drives in some ways, such as an advance or a link word while
the partition is in reset. Their bitmaps, descriptors, copy tables and
stalls come from a fixed hash, so every simulator and every start state sees
the same stimulus.

Both benches take the reset timing from "Reset depth" in the interface
description. A partition registers ``rst_n`` and passes it through one more
stage, so its logic is in reset in cycle c when ``rst_n`` was low in cycle
c - 2. An input in such a cycle is a transfer offered in reset and must have
no effect. Outputs with a reset hold their reset values from the third
``clk`` edge after ``rst_n`` falls. During every reset, the first one
included, each bench offers its inputs in every cycle in which the logic is
in reset, up to the last one. The next transfer follows in the first cycle
in which the logic is out of reset.

Lane. ``lane_tb`` sends the tiles of each band with U descriptors and
4(2U + 1) row words each, within the C(U) = 228 credits, and starts again
with all credits after a reset. It issues ``flow_advance`` when
``flow_ready`` was high three cycles earlier, as the top does, ignores
``flow_ready`` in the last band after its step 2(U - 1) + 4096, adds the
five drain steps and gives the next ``flow_start`` with the step that
follows them. The first frame after a reset can start after 2U + 2 idle
steps, as lane 1 does at the top. ``err_in_data`` carries a random residual
of the line above in step x + 1 and random values in the other steps, with
``err_in_valid`` low in part of the steps. For each band the bench computes
every level and residual of the lane from the formulas under "Gray value" and
"Error diffusion" in the design plan. A step is taken two cycles after the
port sees its advance (see "Flow control" in the design plan), and the
outputs are checked in that cycle, the step cycle.

.. list-table:: Lane bench checks
   :header-rows: 1

   * - check
     - rule
   * - levels
     - ``pix_data[4j+3:4j]`` in the step cycle of step 2j + x + 5 equals the
       level of pixel x of unit j
   * - residuals
     - in step 2(U - 1) + x + 5, ``err_out_valid`` is high and
       ``err_out_data`` holds the residual of pixel x of unit U - 1
   * - residual flag
     - ``err_out_valid`` is low in every other step, the steps before
       ``flow_start`` and the drain included
   * - steps only
     - ``pix_data``, ``err_out_data`` and ``err_out_valid`` change only in
       the cycle after a step, which is two cycles after an advance that the
       port took. ``err_out_valid`` may also fall with the reset.
   * - reset values
     - ``link_credit``, ``flow_ready`` and ``err_out_valid`` are low
   * - credits
     - the credits returned since a reset never exceed the words received
       since then
   * - first tile
     - ``flow_ready`` stays low after a reset until a whole tile has been
       received

The residual flag follows from the table under "Interface timing in steps"
in the design plan, which gives the only steps in which ``err_out_data``
carries a residual. A receiving lane masks a residual only where its own
``err_in_valid`` is low, or at pixels -1 and 4096, so the flag is part of
the port's contract even though a receiver tolerates it high.

.. list-table:: Lane bench runs
   :header-rows: 1

   * - run
     - frames
     - stimulus
   * - ``frames``
     - 2 bands, then 1
     - idle steps before the first ``flow_start``, random stalls of the
       steps and the link, 300 cycles between the frames' tiles
   * - ``reset_traffic``
     - 2 bands, then 1, then 1
     - resets of 16 and 20 cycles at step 1,500 of band 1 and at step 300
       of band 0, each followed by a new frame
   * - ``reset_edges``
     - 1 band, three times
     - resets of 15 cycles while the first tile arrives, in drain step 2
       and in step 3 after ``flow_start``

Tile fetch. ``tile_fetch_tb`` plays the hub's source stream with random
gaps, four lanes that return one credit a cycle for each word received,
and the register block. It writes random copy tables through
``cfg_table_write``, reads part of each back, and starts frames with
``cfg_start``. The tables have overlapping copies, copies of width 0, and
bands that meet more than 16 copies or tiles that meet more than two, so the
bench builds each expected descriptor from the rules under "Copy table" in
the design plan, the broken cases included.

.. list-table:: Tile fetch bench checks
   :header-rows: 1

   * - check
     - rule
   * - link order
     - each link sends, tile by tile in band order, the U descriptors and
       then the 2U + 1 rows of the lane as four words each
   * - link data
     - descriptors equal the expected ones, and row word w of lane row r
       equals bits 64w + 63 to 64w of band row 2Uk + r of the tile
   * - credits
     - no word leaves while C(U) words are outstanding at that lane
   * - busy
     - a link word only while ``sts_busy`` is high, and when ``sts_busy``
       falls every link has sent B x 32 x N(U) words and B x 32 x (8U + 1)
       beats have been taken
   * - source
     - ``src_ready`` only while ``sts_busy`` is high, no beat outside a
       frame, and one ``sts_source_error`` for one beat with a wrong
       ``src_last``
   * - copy table
     - one ``sts_table_done`` for each access while idle, read data equal to
       the last write, no ``sts_table_done`` for a write and a read while
       busy, and the entry unchanged after them
   * - reset values
     - ``src_ready``, ``sts_busy``, ``sts_table_done`` and every
       ``linkK_valid`` are low
   * - reset inputs
     - ``cfg_start``, both table pulses, source beats and credits on every
       link in reset are not taken, and a table write in the first cycle
       after the reset completes

.. list-table:: Tile fetch bench runs
   :header-rows: 1

   * - run
     - frames
     - stimulus
   * - ``frames``
     - 2 bands with 24 copies, 1 band with 6, 1 band with none
     - a wrong ``src_last`` on beat 1,000 of the first frame
   * - ``reset_traffic``
     - 2 bands, 1 band, 1 band, with 12 copies
     - resets of 15 and 20 cycles at cycle 3,000 and cycle 400 of a frame,
       each followed by a new frame

Sign-off. The two benches stand under ``[[extra_bench]]`` in
``signoff/grs_lane.toml`` and ``signoff/grs_tile_fetch.toml``. The sign-off
command counts an extra bench in the coverage and mutants checks, and runs
it there first with no mutant, from a start of zeros and of all ones. Its
bench and gatesim checks run only the bench that ``designs/LEVEL.json``
names, which stays ``grs_tb`` through the top. An extra bench does not count
at a release (``--release``), so there the mutant score of a partition is
that of ``grs_tb`` alone, which the notes of every run give as well.

``tests/run_partition_bench.sh`` runs every extra bench of each level named
as an argument (the lane and the tile fetch when none is) in Verilator from
a start of zeros, of all ones and a random one, and in the four-state
simulator from its own start and a random one. It takes the RTL from
``designs/LEVEL.json`` and the benches and runs from the level's
configuration.

Copy table writes under a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``copy_reset_tb`` drives ``grs_top`` at its ports with the bus alone active
and checks the outcome that the interface description gives for a
``COPY_DATA_HI`` write cut by a core reset (review finding G12). It first
times one write with no reset, from the falling ``hclk`` edge that drives its
address phase to the edge that completes it. Each trial then writes known
words to three neighbouring entries, loads ``COPY_INDEX`` and
``COPY_DATA_LO`` for the middle one, i, and writes its high word with
``rst_n`` falling k ``clk`` periods after the address phase. ``rst_n`` stays
low for the minimum that the interface gives, 15 ``clk`` periods. k runs from 0 to
six ``hclk`` periods past the timed completion, so the reset starts once in
every ``clk`` cycle of the crossing and two or three times in every ``hclk``
cycle. Entry i is 255 + 37k modulo 256, so the first trial also sees
``COPY_INDEX`` wrap to 0.

The two clocks return to the same phase every 34 ns, and every trial starts
its address phase at the same point of that period, so the offsets of all
trials count from one point of the crossing. The run ``table_write`` starts
at the first falling ``hclk`` edge of the period, and ``table_write_shifted``
16 ns later, which puts the address phase 0.36 ns later against ``clk``.

.. list-table:: Copy table reset bench checks
   :header-rows: 1

   * - check
     - rule
   * - response
     - ERROR where the reset reaches the core logic (5 ``clk`` edges) and
       core ready falls at the bus side (3 ``hclk`` edges) at least one
       ``hclk`` edge before the timed completion, OKAY where ``rst_n``
       falls after it, either in between
   * - bus registers
     - after the response, ``COPY_INDEX`` reads i after ERROR and i + 1
       after OKAY, and ``COPY_DATA_LO`` keeps the low word
   * - entry
     - read back once the core takes commands again (8 ``clk`` edges after
       the rise and 4 ``hclk`` periods), the new word after OKAY and the old
       or the new word after ERROR
   * - rewrite
     - after ERROR the entry is written again and must get OKAY, with
       ``COPY_INDEX`` at i + 1 and the new word read back
   * - neighbours
     - entries i - 1 and i + 1 keep their words
   * - streams
     - ``exp_valid`` and ``src_tready`` stay low

The testbench's AHB checker runs beside these checks, and a watchdog ends
the run at 30 us. Each run prints one line for each offset and counts the
outcomes.

.. list-table:: Outcomes at 0.68 ns, 41 offsets each (run r47)
   :header-rows: 1

   * - run
     - ERROR due
     - either
     - OKAY due
     - ERROR, old word
     - ERROR, new word
     - OKAY
   * - ``table_write``
     - 6
     - 17
     - 18
     - 7
     - 6
     - 28
   * - ``table_write_shifted``
     - 6
     - 17
     - 18
     - 6
     - 6
     - 29

The write without a reset takes 7 wait states, 15 ns from its address
phase. An ERROR with the new word in the entry, the case of G12, comes from
offsets 7 to 12 (4.76 to 8.16 ns) in ``table_write`` and 6 to 11 in
``table_write_shifted``. Both simulators and every start state give the same
outcome at every offset.

The bench stands under ``[[extra_bench]]`` in ``signoff/grs_top.toml``, so
it counts in the top's coverage and mutants checks and not at a release. In
run r47 it caught no mutant and reached no line or branch that ``grs_tb``
misses, so the top stays at 27 of 30 and 17 of 20 mutants, 99.56% of lines
and 98.65% of branches.

``tests/run_partition_bench.sh grs_top`` runs it in both simulators from the
same start states as the partition benches, as it does every extra bench of
a level.

``BAND_COUNT`` over a reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``band_count_reset_tb`` drives ``grs_top`` at its ports and checks what the
interface description gives for ``BAND_COUNT`` and ``STATUS`` over a reset of
one domain alone ("Reset of one domain alone" and "Frame parity"). Each run
programs one copy over the whole frame (x_start 0, width 4096, y_start 0,
height 65535), ``COPY_COUNT`` = 1 and ``FRAME_BANDS`` = 2, and starts a frame.
The hub offers the source beats at full rate, with ``src_tuser`` on the
frame's first beat and ``src_tlast`` on the last beat of each tile row, and
takes every exposure beat. ``rst_n`` is held low for the minimum that the
interface gives (15 ``clk`` periods at 0.68 ns), ``hresetn`` for 5 ``hclk``
periods.

.. list-table:: BAND_COUNT reset bench runs
   :header-rows: 1

   * - run
     - reset
     - checks after it
   * - ``frame_cut``
     - ``rst_n`` a third of the way into band 1, once ``BAND_COUNT`` reads 1
       and ``BUSY`` 1
     - 40 reads each of ``BAND_COUNT`` (1) and ``STATUS`` (0) over about
       340 ns from the time core ready has risen, which covers the reset
       core's first status words; the frame does not end
   * - ``frame_ended``
     - ``rst_n`` 200 ``hclk`` cycles after the frame's end
     - 40 reads each of ``BAND_COUNT`` (2) and ``STATUS`` (``DONE``)
   * - ``bus_reset``
     - ``hresetn`` halfway through band 0
     - ``BAND_COUNT`` reads 1 and then 2 within 16 ``hclk`` cycles of each
       band's last beat, and ``DONE`` is set at the frame's end

Every run then writes ``START`` again, reads ``BAND_COUNT`` = 0 right after
it, and follows the new frame to its end: ``BAND_COUNT`` 1 and 2 within 16
``hclk`` cycles of each band's last beat, then ``STATUS`` = ``DONE``. Beside
these, ``exp_last`` must mark the last beat of each band, ``src_tready`` and
``exp_valid`` must stay low from the 7th ``clk`` edge of a core reset until
the next ``START``, and the testbench's AHB checker runs throughout. A
watchdog ends a run at 60 us.

All three runs pass in both simulators from every start state
(``tests/run_partition_bench.sh grs_top``, run r53). The record of run r53
gives the runs against the register block before the fix.

The bench stands under ``[[extra_bench]]`` in ``signoff/grs_top.toml``
beside ``copy_reset_tb``, so it counts in the top's coverage and mutants
checks and not at a release. The top's function groups with both benches
(``signoff run signoff/grs_top.toml --only
lock,design,bench,coverage,mutants``, run r53) passed with the same
survivors as run r50 (27 of 30 and 17 of 20 mutants) and 99.6% of lines and
98.7% of branches by ``grs_tb`` alone.

Mutants
~~~~~~~

Runs r04 and r05 took each level with ``signoff run signoff/LEVEL.toml
--only bench,mutants``, before and after the changes to the bench. Run r18
took the mutants group alone at each level, ``signoff run signoff/LEVEL.toml
--only mutants -j 3``, with no change to the bench or the RTL. It drew the
same mutants as the last full sign-off run (r14), caught the same ones and
took 354 s at the lane, 491 s at the tile fetch and 658 s at the top. Run r20
added the partition benches and ran ``signoff run signoff/LEVEL.toml --only
bench,coverage,mutants -j 3`` at the lane and the tile fetch. The top was not
run again, because its configuration and bench did not change.

.. list-table:: Mutants caught
   :header-rows: 1

   * - level
     - draw
     - r04
     - r05
     - r18
     - r20
     - bar
   * - ``grs_tile_fetch``
     - all
     - 24 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 26
   * - ``grs_tile_fetch``
     - control
     - 16 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 14
   * - ``grs_lane``
     - all
     - 27 of 30
     - 28 of 30
     - 28 of 30
     - 29 of 30
     - 26
   * - ``grs_lane``
     - control
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 20 of 20
     - 14
   * - ``grs_top``
     - all
     - 27 of 30
     - 28 of 30
     - 28 of 30
     - not run
     - 26
   * - ``grs_top``
     - control
     - 15 of 20
     - 17 of 20
     - 17 of 20
     - not run
     - 14

The survivors of run r04 were caught by these checks:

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

The eleven mutants below survive runs r05, r14 and r18. None of them changes
an output of the top for any input that the interfaces allow, from the first
cycle after a core reset has reached the logic, so no test of the top can
catch them. The sign-off command's own analysis takes each level's ports
with free inputs, where some of these changes do show, and it does not
finish on the top. The reasons follow the table. Run r20 took the partition
levels again with the partition benches, which catch lanes 2 and 97.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - r18
     - r20
   * - lane 2
     - ``port_advance`` has no reset
     - equivalent at the top
     - caught by ``lane_tb``, ``reset_edges``
   * - lane 17
     - a restart does not stop the row shift registers
     - equivalent at the top
     - survives, allowed at the lane's ports
   * - lane 97
     - ``err_out_valid`` is high on every step but a restart
     - equivalent at the top
     - caught by ``lane_tb``, ``reset_edges``
   * - tile fetch 6
     - bank 7's read register loads in every cycle
     - equivalent
     - survives
   * - tile fetch 28
     - lane 1 reports idle with its last word still on the link
     - equivalent at the top
     - survives, allowed at the tile fetch's ports
   * - tile fetch 91
     - lane 2's tile counter has no reset
     - equivalent
     - survives
   * - top 14
     - the start flag for lane 1 resets to 1
     - equivalent
     - not run
   * - top 17
     - bit 56 of bank 4's read register clears in a cycle without an access
     - equivalent
     - not run
   * - top 94
     - the status acknowledge is set instead of held
     - equivalent
     - not run
   * - top 95
     - lane 2's outgoing word kind gets bit 1 set in cycles without a word
     - equivalent
     - not run
   * - top 98
     - row 14 of lane 1 may prime when slot 0 is full, whichever slot it
       waits for
     - equivalent
     - not run

Run r41, on the clock-gated RTL, drew the same changes under new numbers
(lane 19, tile fetch 29, top 15 and 18 for lane 17, tile fetch 28, top 14
and 17) and one more survivor, top 12: the enable of lane 1's odd register
file write gate stuck at 1, so that the macro's write clock runs in every
cycle. The macro still writes only where its own ``wen_in`` is high, so no
output changes, only the power. It is equivalent, as the sign-off command
allows for a power-saving enable, whose own analysis does not finish on the
top.

"Equivalent at the top" marks the four partition mutants that can change a
port of their partition. Lanes 2 and 17 do so only under inputs that the top
does not give (``flow_advance`` high in reset, ``flow_start`` within a band).
Lane 97 and tile fetch 28 change a flag in a way that the top cannot
observe. A lane that receives ``err_in_valid`` high outside the pixels of a
band ignores it, and the tile fetch drops ``sts_busy`` in either case after
its last link word has moved.

At the partitions' own ports two of the four can be told apart. The sign-off
command tries the runs of ``grs_tb`` first, so a mutant that it credits to a
partition bench is one that no run of the top catches.

* Lane 2 takes an advance offered in the last cycle of the reset at the
  logic, one cycle after ``rst_n`` rises at the port. Its line units then
  take a step that the lane never counts, and ``pix_data`` and
  ``err_out_data`` move without a step, whenever the values held in the
  units differ from those on the ports. ``lane_tb`` offers ``flow_advance``
  throughout every reset. From a start of all ones, as in the sign-off
  command's mutant runs, all three runs fail right after the first reset
  ("err_out_data changed without a step"). From a start of zeros,
  ``reset_traffic`` and ``reset_edges`` fail after a later reset, and
  ``frames``, whose only reset is the first, passes.
* Lane 97 raises ``err_out_valid`` in steps whose ``err_out_data`` carries
  no residual. All three runs of ``lane_tb`` fail on the residual flag,
  ``frames`` and ``reset_edges`` first in the idle steps before
  ``flow_start`` and ``reset_traffic`` in step 2 of its first band.
* Lane 17 shows only after a ``flow_start`` within a band. A frame must end
  with no more than the five drain steps ("Lane" in the design plan), and
  ``flow_start`` marks the lane's step 0 of band 0 (partition ports in the
  interface description), so no test written from them gives that input.
  ``lane_tb`` restarts only after the drain, as the top does, and the
  mutant survives all three runs. The argument below still holds.
* Tile fetch 28 drops ``sts_busy`` in the cycle after the last link word
  instead of two cycles after it. The interface requires only that
  ``sts_busy`` falls once every tile has been sent, and gives no latency,
  so the mutant keeps to it. A copy table pulse is taken in the last cycle
  in which ``sts_busy`` is high in both versions, because the port
  register delays the pulse by a cycle. ``tile_fetch_tb`` checks the busy
  rule and the table accesses while busy, and the mutant survives both
  runs. The argument below still holds.

Reset timing. The lanes' ``reset_n``, the tile fetch's reset and the top's
``core_reset_n`` each lie three register stages behind ``core_stage_n[1]``,
so every core register enters and leaves reset on the same edge. Below,
cycle A is the first cycle in which the reset is low at the logic and cycle
R the first in which it is high again. A register with a reset holds its
reset value from cycle A + 1 to cycle R.

Restarts. The top sends lane k ``flow_start`` once a frame, with the
advance of block step k(2U + 2). A frame of B bands has PB + 5 block steps,
the five drain steps included, and lane k counts its own steps from its
``flow_start``. In the next frame it takes k(2U + 2) more steps before its
``flow_start``, so every restart but the first after a reset comes with
the lane's own step PB + 5, which is step 5 of a band that is never sent.
Unit j gathers pixel x of a band in step 2j + x and carries it in step
2j + x + 3, so the last pixel of band B - 1 is carried by step P(B - 1) +
2U + 4,096, before step PB, and in band B no unit has gathered more than
pixels 0 to 4. Only a core reset ends a frame early.

Lane 2. Without its reset, ``port_advance`` loads ``flow_advance`` in every
cycle. The top's register that drives ``flow_advance`` is itself 0 from
cycle A + 1, so the two versions differ only in cycle A + 1, where the
mutant may still take an advance that ``flow_advance`` held in cycle A. The
reset lasts far longer than two cycles, so in cycle A + 1 every lane
register with a reset takes its reset value anyway. The others that
``port_advance`` enables are the gather fields of each line unit (``gather_first``, ``gather_last``, the phases and the tap selects)
and the sequencer's planned read addresses. ``position`` is not loaded,
because ``active``, ``port_start``, ``band_begin`` and ``start_next`` are
all 0 in that cycle. A line unit reads its gather fields only in a step,
which is the cycle after an advance, and that advance loads them anew. The
planned addresses are used only with ``plan_even`` or ``plan_odd``, which
the reset clears and the next advance loads together with the addresses.
From cycle A + 2 both versions hold the same ``port_advance``, and no
register that differs is read before it is loaded again.

Lane 17. The mutant keeps the row flags ``row_shifting`` over a restart
instead of clearing them, so it matters only if a row is shifting when
``flow_start`` comes. A row starts to shift on ``shift_start`` of its
leader, the advance in which the leader gathers pixel 5, and stops on
``band_end`` of its last user, the advance of pixel 4,095. After a reset no
flag is set. At a later restart, step PB + 5, every row has stopped with
pixel 4,095 of band B - 1. No leader has reached pixel 5 of band B either,
because the restart is the advance in which unit 0 would gather pixel 5, and
it holds ``continue_now`` low.

Lane 97. ``err_out_data`` is unchanged. The flag of lane 3 drives nothing at
the top, and that of lane k < 3 reaches only unit 0 of lane k + 1, which
takes ``err_in_data`` as 0 wherever ``err_in_valid`` is low. The mutant
therefore matters only in a step in which the bottom unit's residual
register is not 0 while ``residual_valid`` is low. The register is loaded in
every step, with 0 unless ``carry_valid`` was high, and ``residual_valid``
with ``carry_valid`` and not ``restart_step``. The two disagree only after a
restart in which the bottom unit held a pixel in its carry stage, and at a
restart it holds none (see Restarts). One case remains. The residual
register has no reset, so in the first step after a core reset it still
holds a residual from before. In lane 0 that step is the restart, and the
flag stays low. Lanes 1 and 2 pass it with the flag high to unit 0 of lane
2 or 3, which has not started. There it enters only registers that every
step loads anew (the held residual, the three bases and the level), and
the unit's residual register stays 0 because it carries no pixel. The
changed levels are on ``pix_data`` up to block step 6 and leave the deskew
by block step 4U + 6, before the first column step 8U + 9, so no beat
holds them.

Tile fetch 6 and top 17. A lane takes a bank's read data only in the cycle
after its own granted read (``read_pending``). A grant drives the bank's
enable and blocks a write to that bank group, so the read register was
loaded with the addressed word at that edge in both versions. Writes do not
change, because the write enable also drives the chip enable. What the
mutants change after that cycle is not read.

Tile fetch 28. ``idle`` of lane 1 ignores ``sending``, so ``sts_busy`` falls
one cycle early where lane 1 is the last lane to finish. At the top
``sts_busy`` only refuses commands, together with the control's own frame
flag, which stays high until the last exposure beat is taken, long after
the last link word. Inside the tile fetch the early fall gates only
``cfg_start``, the table accesses, the start of a walk and the copy table's
address. The first two cannot arrive while the top refuses commands, every
band has been walked before its last tile is sent, and the address is used
only in a walk or an access.

Tile fetch 91. Lane 2's ``tile`` is read only while ``running`` is high:
by the descriptor builder at an issue, and by ``tile_end`` and
``band_end`` at a granted read, which needs a request. The reset clears
``running``, and only ``frame_start`` sets it, which also clears ``tile``.
While ``running`` is low the counter does not change.

Top 14. ``lane_start_1`` resets to 0010. ``flow_start`` is held at 0 in
reset and loads ``lane_start_1`` at the end of cycle R, while that still
holds its reset value, so lane 1 sees ``flow_start`` alone in cycle R + 1,
with ``flow_advance`` low. Every use of
``port_start`` in the lane is gated by ``port_advance``: the unit start,
the sequencer's count and claim, the flag clear and ``restart_step``. The
step count and ``band_begin`` change only when counting, and
``row_match`` also needs a shifting row, of which there is none after the
reset.

Top 94. Where the acknowledge is not cleared, ``status_request_seen`` and
``core_ready`` are high, so ``status_take`` is the inverted acknowledge and
the next value is 1 in both versions. The register's next-state function
is unchanged.

Top 95. ``link_kind`` loads ``outgoing_kind`` only when ``outgoing_valid``
is high, and ``outgoing_valid`` is high exactly in the cycle after
``descriptor_valid`` or ``read_pending``, where the kind has just been
loaded. The changed hold value does not reach the port.

Top 98. Row 14 is ready to prime only while its word count is 0 and it is
not busy: after a reset, when the row and the ingress both point at slot
0, and from the advance in which its last user, unit U - 1, takes pixel
4,095. That advance also frees the band's last tile, so ``row_busy`` and
``slot_full`` clear on the same edge, and every tile of the old band has
then been freed. The row's own slot has advanced once a tile, as
``write_slot`` has, so it is the slot of the next band's first tile. The
next band fills the slots in ring order from there, so slot 0 is never
full while the row's own slot is still empty.

Run time
~~~~~~~~

The sign-off command measured 6.1 s for the ten runs in Verilator at the tile
fetch level and 6.7 s at the top, on a loaded machine, against the limit of
40 s. Run one after another outside that command, they took 4.3 s, of which
``backpressure`` took 1.0 s and ``copies`` 0.8 s. ``tests/run_bench.sh``
passes all ten runs in Verilator and in the four-state simulator.
``make bench-range`` takes under three minutes on three threads (run r16),
most of it in the two Verilator builds.

Each run of the partition benches takes under 0.1 s in Verilator, and each
run under 1 s in the four-state simulator, build included.
``tests/run_partition_bench.sh`` takes about 100 s on three threads, of which
the two Verilator builds take 70 s and 28 s (run r20).

Each run of ``copy_reset_tb`` simulates 8 us and takes under 1.2 s in
Verilator and about 2 s in the four-state simulator once built. Its
Verilator build takes about 110 s on three threads (run r47).
``band_count_reset_tb`` simulates 10 to 12 us a run, under 1.1 s each in
Verilator; its Verilator build took 53 s on three threads (run r53).

Not checked
~~~~~~~~~~~

The bench checks cycle timing only in the band periods of the ``workload``
run and in the wait states of the bus accesses. Latencies from ``START`` to
the first beat and the length of a stall at a band start are not checked.
Sizes other than U = 3, 8 and 12 are not run, and the sign-off runs,
coverage and mutants are at U = 8 only.

The partition benches run at U = 8 only. They count in the sign-off
command's coverage and mutants checks but not in its bench and gatesim
checks, nor at a release, so at a release the partitions' ports are again
seen only through the top. The lane bench never gives ``flow_start`` within a
band, which the design plan rules out. The tile fetch bench does not count
the ``sts_copy_overflow`` and ``sts_segment_overflow`` pulses, which the top's
``copies`` run checks through the status flags, and does not check how long
``sts_busy`` stays high after the last link word, for which the interface
gives no figure.
