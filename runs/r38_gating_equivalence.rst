r38: clock gating proved against release 1.0.1
==============================================

Commit 5b799d3 puts an integrated clock gate in front of every memory and of
three register groups: the line units' descriptor slots, the tile fetch
walker's active list and the top's output FIFO entries. Commit 6270792 took
the FIFO entries' gates out again. Release 1.0.1's RTL is that of commit
94014c2. Run r38 proved at every level that the gated RTL gives the same
outputs as the release's RTL, with ``test_mode`` and ``scan_en`` held at 0
and ``scan_out`` left out on both sides. It ran ``make gating-equivalence``
first on the RTL with the FIFO gates, and again at commit fed433f on the RTL
without them, four threads for each proof and a budget of 1,800 s for each.
Both runs proved every level. The figures below are the second run's, with
the first run's times in parentheses.

The equivalence checker takes only a netlist as the design under test, so
each level is proved through one netlist of its gated RTL, which synthesis
writes with the memory models built from registers. That netlist is proved
against the release RTL and against the gated RTL, both read with the models
inside, and each proof runs both ways from reset. Every start of the netlist
acts as some start of the RTL, and every state that the RTL reaches through
its reset is met by some start of the netlist, with equal outputs in every
later cycle. Because both proofs share the netlist, every state of the
release RTL after reset has a state of the gated RTL with the same outputs
for every input sequence, and every state of the gated RTL after reset has
one of the release RTL. Memory words, descriptors and other registers
without a reset start at any value, and registers are matched by their
behaviour, not by name.

The memories are not black boxes. A black box would be compared at its
pins, where the gated clock differs from the release's free-running one, so
the models stand in their place: they hold their contents and their read
data while not enabled, which is why a gated memory clock is invisible at
the ports. At the top the four lanes and the tile fetch are black boxes in
both designs, and their pins are compared in every cycle. Their insides are
covered by their own levels' proofs. The lane and the tile fetch take
``rst_n`` for four clock cycles, and the top takes ``rst_n`` and
``hresetn`` asserted together, whose asynchronous clear needs no clock.

.. list-table:: Run r38 at fed433f, one level after the other (first run in parentheses)
   :header-rows: 1

   * - level
     - state bits, release RTL and netlist
     - netlist (s)
     - against the release RTL (s)
     - against the gated RTL (s)
     - result
   * - ``grs_lane``
     - 20,366 and 20,394
     - 16 (12)
     - 63 (51)
     - 36 (33)
     - proved
   * - ``grs_tile_fetch``
     - 151,489 and 151,530
     - 68 (63)
     - 163 (161)
     - 171 (183)
     - proved
   * - ``grs_top``
     - 73,195 and 56,744 (first run 73,195 and 56,752)
     - 19 (31)
     - 86 (117)
     - 53 (59)
     - proved
   * - ``grs_lane``, broken copy
     - 20,366 and 20,394
     - 12 (15)
     - 138 (133)
     -
     - differs, as required

The first run took 14 minutes 20 seconds, and at most 3.2 GB (the tile
fetch). The lane's netlist holds 28 more state bits than the release RTL,
one latch for each clock gate. The top's netlist holds fewer because
synthesis drops bits 96 to 127 of the error row's memory words, which
nothing reads.

The broken copy is made by the make target in the build folder from a copy
of ``rtl/``. Each descriptor slot gate of ``line_unit`` compares the slot
number against the next slot, so a descriptor lands in the wrong slot. Its
lane netlist was proved against the release RTL and ended with a
difference, not with a refused input or a spent budget: ``pix_data[10]``
differs at cycle 68 of a complete input sequence. The run printed:

.. code-block:: text

   >       .enable      (descriptor_write && descriptor_slot == 2'(slot_index + 1)),
   GATING grs_lane broken netlist PASS 15
   GATING grs_lane broken release FAIL 133

The checker's own lines are kept in the Tools document, section "Clock
gating against release 1.0.1".

Not checked by this run:

- test mode and the scan path, with ``test_mode`` or ``scan_en`` at 1
- at the top, glitches on clocks and resets and the crossings between
  ``clk`` and ``hclk``, which go unchecked with two clocks
- the real memory macros, of which only the models are proved
- that a state after reset of one RTL is met by a state after reset of the
  other: the matching state exists, but the proof does not say that the
  other design reaches it through its reset
- values of the release RTL that are x (in the tile fetch and the top),
  which the netlist may take as any value
- sizes other than U = 8

The layout's netlists are tied to the gated RTL by the existing
equivalence checks, not by this run. The partitions' views that the top
read came from an earlier layout build; only their ports matter here. The
target is not part of CI or sign-off.
