Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
failing case. A second reading of the plan against the requirements added
findings S1 to S5. The table gives the fix, or the reason for none, and the
test or run that covers each finding. Where that test or run does not exist
yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The carry loop lacked an operand. Line unit j + 1 carries pixel x two
       steps after unit j and needs 3/16 of unit j's residual at x + 1, which
       is formed one cycle earlier and so arrives in the carry cycle itself.
       The same holds across lanes after three cycles. Summing the error from
       above before the loop gives wrong levels.
     - high
     - The carry adds three operands in carry-save form (pre-sum, 3a[x + 1]
       and 7e[x - 1]) with the candidate levels preselected. The lane link
       carries raw residuals, so every line unit has one structure.
     - Every bench run compares each pixel of every line, lane boundary
       lines included, with the reference model. Placed timing of the carry
       loop in runs/.
   * - R2
     - The kit's ``fakeram`` models OR a write into the old word, so a
       rewritten staging word, error row word or reloaded copy entry reads
       back the OR of old and new data.
     - high
     - The project's own models overwrite, and each level names them as its
       macro models.
     - The workload run (three bands, every staging and error row word
       rewritten) and the reload run (copy table reloaded between frames).
   * - R3
     - A reset of one domain alone broke the write crossing: the request could
       be applied again after a core reset, or the held data captured at its
       reset value after an AHB reset.
     - high
     - Each reset is synchronized into the other domain, both ends of each
       handshake are cleared while either reset is asserted, core accesses
       answer ERROR during a core reset, held registers have no reset, and
       the minimum reset lengths cover the other domain's synchronizer and
       the handshake.
     - Bench runs reset_core, reset_ahb and reset_both.
   * - R4
     - The top's own core logic could leave reset before the partitions, so a
       copy table write waiting in the crossing reached a tile fetch still in
       reset and was answered OKAY.
     - medium
     - The top's core logic takes its reset from a register chain of the same
       depth as the partitions' path.
     - Bench run reset_core, with a copy table write pending across the end
       of a core reset, and the bench's check that no port accepts a
       transfer in reset.
   * - R5
     - Above U = 8 the 128-bit exposure stream caps throughput at 32 pixels a
       cycle, so a sizing rule that chose U above 8 could not meet 4U pixels
       a cycle.
     - high
     - U is chosen from 3 to 8. If a lane is below its estimate at U = 8,
       the planned size is corrected instead.
     - First synthesis cell count and the choice of U in runs/. The workload
       run's throughput figure against the goal.
   * - R6
     - Single feed points 50 um apart on M9 gave about 4% static drop over the
       tile fetch against the top's 1.5% share.
     - high
     - 16 um bump pads with each rail's bumps 35 um apart, fed along the M9
       straps under each pad, as a requirement on the parent chip.
     - The ``ir`` check of each level (the lane's drop is 0.53% in run r09)
       and the sum of the levels' drops.
   * - R7
     - The staging banks were said to hold about five tiles at U = 8. They
       hold 7.9 (5.3 at U = 12).
     - low
     - Corrected in the plan.
     - None needed.
   * - R8
     - The locked cell ceilings are twice the estimates, so a lane of up to
       150,000 cells would pass, beyond what sign-off fits on one machine.
     - medium
     - Not adopted. Synthesis settings alone move the count by half. The
       sizing rule keeps each level near its estimate.
     - First synthesis cell counts in runs/.
   * - R9
     - CI could not reach 30 minutes if each level took 40 minutes to GDS.
     - medium
     - Not adopted. Those times are for the stock flow. This flow's place and
       route is several times faster, and the partitions run side by side.
     - Measured CI time per level in runs/.
   * - S1
     - Copy x offsets in whole tiles gave pixels the wrong copy's phase. Two
       copies meeting inside tile 7 (x = 896 to 1023) would share one phase.
     - high
     - Copy entries hold x offset and width in pixels. Each descriptor
       carries two segments a line and tile, each with its own pixel range
       and phases. The minimum copy width is 128 pixels.
     - Bench runs with copies whose edges fall inside tiles (workload,
       copy_tables, phases), compared with the model.
   * - S2
     - The hub's I/O delays had no clock latency reference. From the clk pin,
       exposure data must reach its port by 390 ps, while the tree may take
       650 ps to reach the launching register.
     - high
     - Port budgets count from the mean clock arrival at the port registers.
       The hub must be given that arrival window at each corner, which the
       integration notes require.
     - The ``clocks`` and ``slack`` checks of the top, and the clock report
       of the layout, which gives the window (320.5 to 332.2 ps from the
       ``clk`` pin at SS in run r09).
   * - S3
     - A reset synchronizer's output falls asynchronously. Running logic that
       samples it can split, so that ``hresp`` rises with ``hreadyout``
       already high.
     - medium
     - Two plain flip-flops follow each reset synchronizer before any fan-out,
       and are counted in the reset depth and minimum lengths.
     - Structure of the reset path in the RTL, and the bench's assertion on
       the two-cycle ERROR response in reset_core and reset_ahb.
   * - S4
     - A throughput measure from the first to the last beat of two bands
       passes a design that stalls 84 cycles at every band start.
     - medium
     - The figure is taken over whole band periods, from the first beat of
       one band to the first beat of a later band.
     - Workload run, ``FIGURE pixels_per_cycle``.
   * - S5
     - An AHB write in the first cycle after ``hresetn`` rises was lost with
       an OKAY response, because the address phase registers were still held
       in reset.
     - high
     - The address phase is captured by registers without reset. An access
       captured while the internal reset is active is held with ``hreadyout``
       low until the reset ends, and then served.
     - Bench run reset_ahb, with a write in the first cycle after
       ``hresetn`` rises.

Changes to the plan after the review
------------------------------------

Two floorplan changes were made during layout, for routability, after the
plan had been reviewed. They have not been reviewed. The floorplan rules check
still holds the plan's placement and reports both as misses, which stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - id
     - change
     - reason
     - evidence
   * - C1
     - The tile fetch's link pins stand on its east edge, facing the middle
       channel between its macro rows, not on its north edge facing the
       lanes. The top routes the links from there to the lanes' south pins.
     - With the link pins on the north edge the senders were drawn into the
       pockets between the north macros, whose mouths into the middle channel
       overflowed in global routing.
     - Run r06: global routing first overflowed by 37,715 tracks; this
       change, C2 and a routing adjustment of the tile fetch's own brought it
       to 68.
   * - C2
     - The tile fetch's staging banks stand in two rows around a channel that
       runs across the partition, banks b and b + 4 in one column, not in
       columns from edge to edge.
     - Columns of macros from edge to edge left only the strips above and
       below them for wires that cross the partition.
     - Run r06, as for C1.
