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

Floorplan changes C1 and C2
---------------------------

Two changes to the tile fetch's floorplan were made during layout, for
routability, after the plan had been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - id
     - change
     - reason
   * - C1
     - The tile fetch's link pins stand on its east edge, facing the row
       channel between its two macro rows, and no longer on its north edge
       facing the lanes. The top routes the links from there to the lanes'
       south edges.
     - With the link pins on the north edge the senders were drawn into the
       pockets between the north macros, whose mouths overflowed in global
       routing.
   * - C2
     - The staging banks stand in two rows around a row channel across the
       partition, banks b and b + 4 in one column, and no longer in columns
       from edge to edge.
     - Columns of macros from edge to edge left only the strips above and
       below them for wires that cross the partition.

Both changes were then reviewed in two independent reviews, each given only
the requirements and the plan with the changed sections. Their findings are
merged below, one row for each distinct finding, and each was checked
against the layouts of run r14 (commit ed33d77). The findings concern the
documents, the floorplan rules check and the timing budgets, and none of
them needs a change to the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - F1
     - The floorplan rules check still held the plan's north link pins and
       banks in columns of two, and reported C1 and C2 as misses listed in
       ``signoff/pending``. A move of the link pins back to the north edge
       or a bank out of its row would have passed unseen.
     - major
     - The check now holds the reviewed layout: ``link*`` on the east edge
       on M4 within the row channel, link0 to link3 from south to north,
       ``clk`` on the north edge, banks 0 to 3 flush with the north core
       edge and bank b + 4 below bank b flush with the south edge. Its two
       entries in ``signoff/pending`` are no longer needed.
     - Run r14's tile fetch passes every item of the check. The self-test
       cases ``floorplan_rules_tile_fetch_macro_placement`` and
       ``floorplan_rules_tile_fetch_pin_sides`` fail a layout with bank 5
       hanging from bank 1 and ``link2_valid`` on the north edge.
   * - F2
     - The evidence for both changes was run r06's global routing overflow
       (37,715 tracks down to 68), taken together with an unexplained
       routing adjustment, with no detailed route figure.
     - minor
     - "Mattole-GRS floorplan" now gives the adjustment (15% of each layer
       held back instead of 25%) and run r14's routing of the tile fetch.
     - Run r14: global routing overflow 41,367 tracks at first and 122 on 94
       gcell edges after repair, all within the tracks held back. Detailed
       routing left 8 shorts, the ECO stage 0, and sign-off found 0 router
       violations and 0 opens.
   * - F3
     - Every wire that crosses a macro column must pass the row channel, so
       a lower channel or more crossing nets could overflow it, and the
       channel's height is set only by the top's utilization.
     - minor
     - No layout change. In run r14, 4 of the 70 gcells that still
       overflow after repair lie in the row channel and 50 in channel B's
       south pocket, whose mouth is the tightest area (124% of what the
       router can fill). The rules check now fails when the row channel is
       lower than the link pin window.
     - Run r14. Open: no check holds the channel to a height derived from
       its crossing nets.
   * - F4
     - After C1 the links of lanes 0 to 2 run along the channel between the
       band and the lanes instead of crossing it, and the floorplan said both
       that the channel holds the link repeaters and that legalization moves
       logic out of it. The top route of the links was not described.
     - minor
     - "Mattole-GRS floorplan" now gives the links' top route. The channel's
       legalization holds buffers and inverters where they stand and moves
       only other cells, as the floorplan now says.
     - Run r14: 861 repeaters on the 272 link nets, 386 of them in the
       channel. Every buffer was kept at each of the three legalizations.
       Worst slew at the lanes' link pins 58.1 ps at SS. The rules check's
       keep-out item passes at the top.
   * - F5
     - One set of lane port budgets must now cover top routes from about
       90 um (lane 3) to about 390 um (lane 0).
     - minor
     - Not changed. Derived again from the built tree of run r21: the
       measured clock offsets give the top 248.2 ps on lane 0's links and
       211.8 ps on its credit at SS, where the top takes 258.2 ps and
       208.9 ps. The tile fetch's link outputs use 137.5 ps of their 200 ps,
       so every lane port still meets its budget ("Mattole-GRS timing",
       "Partition ports").
     - Port budget check and flat timing of run r23 on run r21's layouts:
       every partition side within its budget, link and credit setup at SS
       at least +82.2 ps (lane 0), hold at FF at least +86.6 ps (lane 3).
       Open: lane 0's link wiring is 10.0 ps over the top's share.
   * - F6
     - The side channel east of the tile fetch carries the links, the clock
       trunk from the top's ``clk`` pin and the top's power straps, so the
       strap short that once hit the north link pins could recur at the
       east pins, and the trunk couples to the link bundle.
     - note
     - No layout change. In run r14 the trunk rises on M7 5.3 um east of
       the tile fetch, and the M7 strap pair nearest the edge lies 1.0 and
       1.6 um from it.
     - Run r14: no router violation and no short at the top. Three of the
       four DRC windows along the east pins were drawn, and they hold only
       markers of the stock rules that are not judged. Tap spread 4.0 ps of
       15 ps. Open: crosstalk is not analyzed.
   * - F7
     - The order of the links within the east pin window was not given,
       and a poor order could cross the buses at the corner of the two
       channels.
     - minor
     - "Mattole-GRS floorplan" now gives the order (link0 at the south,
       bits ascending to the north), which the rules check holds.
     - Run r14: the corner is the top's tightest routing area, at 98% of
       what the router can fill, with no router violation.
   * - F8
     - Half of the ``src_data`` pins lie under a south bank, where their port
       registers cannot stand, while the floorplan said each quarter rises
       from its pins straight into its column.
     - minor
     - "Mattole-GRS floorplan" now says where those registers stand. In run
       r14, 134 of the 256 stand in the row channel, about 47 um from their
       pins, and the rest at their pins.
     - Run r14: setup on those inputs at least +24.1 ps at SS. The worst
       source input (+12.5 ps) and the one hold miss (-0.1 ps, listed in
       ``signoff/pending``) lie under channel B.
   * - F9
     - The band's figures did not follow from the outline. The west part's
       minimum is 65.84 um, not 66.84 um, and a centred tile fetch starts at
       88.776 um, not 87.7 um.
     - minor
     - Corrected in "Mattole-GRS floorplan", which gives the tile fetch at
       88.992 um after rounding and the band's parts as 74.832 and 74.40 um.
     - Run r14's top outline.
   * - F10
     - The tile fetch's clock pin on the die's centre line falls over bank 1,
       next to channel B, so its first buffer cannot stand under it.
     - note
     - No change, because the pin must stay under the H-tree root. The input
       buffer stands in the row channel 48.6 um below the pin, as
       "Mattole-GRS floorplan" now says.
     - Run r14: the tile fetch's tap arrives at 167.3 ps against 163.2 to
       164.4 ps for the lanes.
   * - F11
     - "Middle channel" named both the row channel and channel B, and the
       column table put the links in channels B and C, although their port
       registers stand at the east pins.
     - minor
     - The documents now use "row channel" and channels A, B and C, with
       their positions in the column table, and say where the logic stands.
     - Document review.
   * - F12
     - The power grid gave the old link pins' vias as the reason for having
       no M6 strap along the tile fetch's north edge.
     - minor
     - The reason is now the H-tree's tap wire, which reaches the ``clk``
       pin on M6 along that edge, and the top's power grid script says so.
     - Run r14's routing of the tap wire, at 130.13 um between straps at
       127.44 and 132.84 um.
   * - F13
     - Scan slabs within a macro row are joined only through the row
       channel, so some chain segments detour round a column pair.
     - note
     - None needed.
     - Run r14: the scan shift simulation passes every chain, and chains
       hold 864 or 865 flops.

Clock gates and link pins, release 1.1
--------------------------------------

The plan's clock gates, the tile fetch's link pins on its north edge and the
link budgets that went with them were reviewed by a reader who had no part
in them and was given only the requirements, the plan with its changed
sections and the RTL that they name. Release 1.1 left the link pins on the
east edge after the trial of run r36. The pins stand on the north edge again
in run r49, and the fixes and coverage of the findings on them are those of
run r49's layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - G1
     - Each lane's 68 link pins at a 0.24 um pitch need 16.1 um, more than
       the span over one bank less the strap pairs, and lanes 0 and 1 need
       32.4 um west of the clock pin where 30.9 um is free.
     - high
     - The pins have no fixed pitch. Each lane's 68 pins are spread evenly
       over the free M5 tracks of a window 0.5 um inside its bank's sides,
       measured on bank 1 from 1.0 um west of the clock pin, and the pin
       script stops when a window has fewer free tracks than pins. In run
       r49 all 272 pins were placed over the four banks, lane 0's from 33.4
       to 48.9 um and lane 1's from 50.1 to 63.7 um.
     - Run r49's pin script output, and the floorplan rules check's
       ``pin_sides``, which fails a link pin off M5 or over no north-row
       macro, groups out of order or overlapping, another pin within a
       group and a group away from its lane where the lane stands over the
       tile fetch. Open: the check does not count a group's pins or hold a
       group to its own bank.
   * - G2
     - The link output budget was stated as 460 ps in the table and 490 ps
       in the text of the changed timing document.
     - medium
     - One output budget of 460 ps serves every partition output, the link
       outputs included, in the constraints, the sign-off configuration and
       the timing document.
     - The port budget check at SS and FF on run r49's layouts: the tile
       fetch's link words reach its ports 139.4 to 151.3 ps after its mean
       clock against 200 ps, and lane 0's link wiring takes 204.7 of the
       211.7 ps allowed.
   * - G3
     - The wiring allowance between levels takes each level's mean clock as
       one time and leaves out the OCV on the H-tree branches that the two
       levels do not share, about 6 ps at SS.
     - medium
     - The timing document now says so, and leaves that share to the flat
       timing, which derates both branches.
     - Flat setup at SS over both levels in both modes (run r39).
   * - G4
     - The interface, timing and floorplan documents still described the
       east-edge links under the north-edge plan.
     - medium
     - "Mattole-GRS floorplan", "Mattole-GRS timing", "Mattole-GRS
       interface", "Integration notes", "Mattole-GRS checks" and
       "Mattole-GRS design plan" now describe the north-edge pins of run
       r49.
     - Floorplan rules check in CI, which holds the north-edge plan.
   * - G5
     - A register file has two gated clock pins, and the plan gave one
       buffer for each memory, so one gate would drive a macro pin directly,
       over 80 ps of slew.
     - medium
     - Each gated clock pin has a gate and a buffer of its own, as the flow
       builds it. The clocking document now says so.
     - Own clock-path slew check at SS, TT and FF in both modes at every
       level (run r39).
   * - G6
     - Gated memories launch their read data one gate delay later, and each
       enable meets the gate's setup against an earlier clock, with setup
       margins of 13.6 and 20.6 ps at the time of the plan.
     - medium
     - Measured on the layouts rather than assumed.
     - Sign-off setup at every level, and the flow's timing after routing
       (run r39).
   * - G7
     - The H-tree's tap wire runs on M6 along the tile fetch's north edge,
       over the north-edge link pins of lanes 0 and 1.
     - medium
     - No change. The tap wire to the tile fetch runs on M6 along the
       channel over the north edge, above the M5 pins, and the top's M6
       straps keep clear of that edge.
     - Run r49: the top routed with 0 faults. Sign-off of the same layouts
       (run r50): the top's routing and DRC checks pass. The top laid out
       again in run r53: 0 faults, and its routing and DRC checks pass.
   * - G8
     - The hold limit between levels counts the 8 ps hold uncertainty once
       more than needed: it is near 48 ps, not 32 ps.
     - low
     - Kept at 32 ps as a margin, and the timing document says so.
     - None needed.
   * - G9
     - With ``test_mode`` on the gates' test enable, the gates are open in
       capture, so an enable stuck open is not seen by scan, and the test
       enable is not timed.
     - low
     - Accepted and written in the plan: the enables are the registers'
       write conditions, which the functional tests cover, and
       ``test_mode`` changes only with ``clk`` stopped.
     - The testbench and the proof of the gates against release 1.0.1's
       RTL (run r38).
   * - G10
     - The plan gave 110 mW over 13 memories, and called e4b8362 the last
       change of ``rtl/``.
     - low
     - Corrected: 106.8 mW over the 27 clock pins of the 19 memories, and
       e4b8362 as the freeze before the layout work.
     - Document review.
   * - G11
     - The output FIFO's entries were said to load rarely; each loads in one
       cycle of eight at full rate.
     - low
     - Corrected in the plan. The reason to leave them ungated stands.
     - Document review.
   * - G12
     - A core reset from two cycles after a ``COPY_DATA_HI`` write has begun
       until its acknowledge gives ERROR after the entry may have been
       written, and the interface gave no outcome for the entry.
     - medium
     - The interface now states it: the entry holds the old or the new
       word, ``COPY_INDEX`` is not advanced, and software writes the entry
       again.
     - Bench ``copy_reset_tb``, runs ``table_write`` and
       ``table_write_shifted``: a core reset in each ``clk`` cycle of the
       write, from its address phase to six ``hclk`` cycles past its
       response (run r47).
