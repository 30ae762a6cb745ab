Mattole-GRS interface
=====================

The block has one core clock ``clk`` and the AHB-Lite clock ``hclk``, which is
asynchronous to it. All ports of the hardened partitions are on ``clk``. Bit
numbering, pixel order and the copy entry format are given in the design plan.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - description
   * - ``clk``
     - 1
     - in
     -
     - south
     - core clock, 1.47 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - west
     - core reset, active low
   * - ``src_tdata``
     - 256
     - in
     - ``clk``
     - south
     - source beat, one row of one tile
   * - ``src_tvalid``
     - 1
     - in
     - ``clk``
     - south
     -
   * - ``src_tready``
     - 1
     - out
     - ``clk``
     - south
     - from a register, low outside a frame
   * - ``src_tlast``
     - 1
     - in
     - ``clk``
     - south
     - last beat of a tile
   * - ``src_tuser``
     - 1
     - in
     - ``clk``
     - south
     - first beat of a frame
   * - ``exp_data``
     - 128
     - out
     - ``clk``
     - south
     - 32 pixels of 4 bits
   * - ``exp_valid``
     - 1
     - out
     - ``clk``
     - south
     -
   * - ``exp_ready``
     - 1
     - in
     - ``clk``
     - south
     -
   * - ``exp_last``
     - 1
     - out
     - ``clk``
     - south
     - last beat of a band
   * - ``hclk``
     - 1
     - in
     -
     - west
     - AHB-Lite clock, 500 MHz
   * - ``hresetn``
     - 1
     - in
     - async
     - west
     - AHB reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     -
     - in
     - ``hclk``
     - west
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     -
     - out
     - ``hclk``
     - west
     - AHB-Lite slave outputs
   * - ``test_mode``
     - 1
     - in
     -
     - west
     - 0 in functional mode, 1 in scan shift
   * - ``scan_en``
     - 1
     - in
     -
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - N
     - in, out
     - ``clk`` or ``hclk``
     - west
     - one pair a chain, see the scan section

The south edge order, west to east, is ``src_tdata[0]`` to ``src_tdata[255]``,
``src_tvalid``, ``src_tlast``, ``src_tuser``, ``src_tready``, ``clk``,
``exp_data[0]`` to ``exp_data[127]``, ``exp_valid``, ``exp_last``,
``exp_ready``. It is frozen with the hub and written once, in
``flow/pin_order_south.txt``.

Source stream
~~~~~~~~~~~~~

The source stream is AXI4-Stream: a beat moves in a cycle in which
``src_tvalid`` and ``src_tready`` are both high. A frame is B x 32 x (8U + 1)
beats, where B is the frame size in bands. ``src_tready`` is low outside a
frame and while the block is in reset. Beats that the hub offers outside a
frame wait. A ``src_tlast`` or ``src_tuser`` that disagrees with the beat
count sets ``SOURCE_ERROR``, and the beat is used where the count puts it.

Exposure stream
~~~~~~~~~~~~~~~

The exposure stream is a valid/ready stream: a beat moves in a cycle in which
``exp_valid`` and ``exp_ready`` are both high, and ``exp_valid``,
``exp_data`` and ``exp_last`` hold until it moves. A frame is B x 512U beats.
``exp_ready`` may stay low for any time. The block then stalls without loss.

Partition ports
---------------

Lane (``grs_lane``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - south
     - core clock, synchronous reset from the top
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - south
     -
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - south
     - four chains
   * - ``link_data``
     - 64
     - in
     - south
     - link word
   * - ``link_valid``
     - 1
     - in
     - south
     - one word a cycle
   * - ``link_kind``
     - 2
     - in
     - south
     - 0 descriptor, 1 row word, 2 and 3 not sent
   * - ``link_credit``
     - 1
     - out
     - south
     - one credit a cycle
   * - ``flow_advance``
     - 1
     - in
     - south
     - one step
   * - ``flow_start``
     - 1
     - in
     - south
     - with ``flow_advance``, the lane's step 0 of band 0
   * - ``flow_ready``
     - 1
     - out
     - south
     - 8 steps of data held
   * - ``pix_data``
     - 4U
     - out
     - south
     - one level per line unit
   * - ``err_in_data``, ``err_in_valid``
     - 12, 1
     - in
     - west
     - residuals from the line above
   * - ``err_out_data``, ``err_out_valid``
     - 12, 1
     - out
     - east
     - residuals of the lane's bottom line

Every output of a partition comes from a register, and every input goes to a
register before any logic, so that a path between partitions is one register
to one register through the top's wiring. The only exceptions are the scan
ports, whose chains start and end at flip-flops next to them.

Tile fetch (``grs_tile_fetch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - description
   * - ``clk``
     - 1
     - in
     - north
     - core clock, under the H-tree root
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 1
     - in
     - west
     -
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - west
     - four chains
   * - ``src_data``, ``src_valid``, ``src_ready``, ``src_last``, ``src_first``
     - 256, 1, 1, 1, 1
     - in, in, out, in, in
     - south
     - source beats from the ingress
   * - ``linkK_data``, ``linkK_valid``, ``linkK_kind``, ``linkK_credit``
     - 64, 1, 2, 1
     - out, out, out, in
     - north, lane K's over staging bank K (see "Mattole-GRS floorplan",
       "Tile fetch")
     - row link to lane K, K = 0 to 3
   * - ``cfg_start``
     - 1
     - in
     - west
     - pulse, a frame begins
   * - ``cfg_bands``
     - 16
     - in
     - west
     - frame size in bands, held while busy
   * - ``cfg_copy_count``
     - 9
     - in
     - west
     - copies in the table, 0 to 256, held while busy
   * - ``cfg_table_write``, ``cfg_table_read``
     - 1
     - in
     - west
     - pulse, one copy table access
   * - ``cfg_table_index``, ``cfg_table_wdata``
     - 8, 64
     - in
     - west
     - held from the pulse to ``sts_table_done``
   * - ``sts_table_done``
     - 1
     - out
     - west
     - pulse, the access is complete
   * - ``sts_table_rdata``
     - 64
     - out
     - west
     - valid with ``sts_table_done`` after a read
   * - ``sts_busy``
     - 1
     - out
     - west
     - a frame is being fetched
   * - ``sts_copy_overflow``, ``sts_segment_overflow``, ``sts_source_error``
     - 1
     - out
     - west
     - one-cycle event pulses

The copy table is accessed only while ``sts_busy`` is low. The tile fetch
ignores ``cfg_table_write`` and ``cfg_table_read`` while busy and gives no
``sts_table_done`` for them. The top never sends them then.

Source beats. ``src_ready`` is low while the tile fetch is idle or in reset.
After ``cfg_start`` the tile fetch takes B x 32 x (8U + 1) beats and then
drops ``sts_busy`` once every tile has been sent on all four links.

Row link
~~~~~~~~

A word moves in each cycle in which ``link_valid`` is high. The sender may
send only while it holds a credit, and the receiver accepts every word. The
order of words is fixed by the design plan (U descriptors, then 2U + 1 rows of
four words, for each tile in band and tile order). After reset the sender
holds C(U) credits for each lane. A credit comes back in each cycle in which
``link_credit`` is high.

Registers
---------

The register block is an AHB-Lite slave on ``hclk``. Only word accesses
(``hsize`` = 2) to word-aligned addresses are legal. Addresses are byte
addresses within the 4 KiB window of ``haddr[11:0]``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x4752_UU01
     - bits 15:8 hold U, bits 7:0 the revision
   * - 0x004
     - ``CONTROL``
     - write, reads 0
     - 0
     - bit 0 ``START``: writing 1 starts a frame
   * - 0x008
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bit 0 ``BUSY`` (read only), bit 1 ``DONE``, bit 2 ``COPY_OVERFLOW``,
       bit 3 ``SEGMENT_OVERFLOW``, bit 4 ``SOURCE_ERROR``
   * - 0x00C
     - ``FRAME_BANDS``
     - read, write
     - 0
     - bits 15:0, frame size in bands
   * - 0x010
     - ``COPY_COUNT``
     - read, write
     - 0
     - bits 8:0, copies in the table, 0 to 256
   * - 0x014
     - ``COPY_INDEX``
     - read, write
     - 0
     - bits 7:0, copy table entry for the next access
   * - 0x018
     - ``COPY_DATA_LO``
     - read, write
     - 0
     - entry bits 31:0
   * - 0x01C
     - ``COPY_DATA_HI``
     - read, write
     - 0
     - entry bits 63:32; an access moves a whole entry, see below
   * - 0x020
     - ``BAND_COUNT``
     - read
     - 0
     - bits 15:0, bands completed in the current or last frame

Reserved bits read as 0 and are ignored when written. A transfer with
``htrans`` IDLE or BUSY is not an access.

Copy table window. A write to ``COPY_DATA_HI`` writes the entry
{``COPY_DATA_HI``, ``COPY_DATA_LO``} to the copy table at ``COPY_INDEX`` and
then adds one to ``COPY_INDEX`` (255 wraps to 0). A read of ``COPY_DATA_HI``
reads the entry at ``COPY_INDEX``, returns bits 63:32, and loads bits 31:0 into
``COPY_DATA_LO``, leaving ``COPY_INDEX`` unchanged. Both accesses cross to the
core clock, so the slave holds ``hreadyout`` low until the core has completed
them, about eight ``hclk`` cycles plus the access time of the tile fetch.

Wait states. ``hreadyout``, ``hresp`` and ``hrdata`` come from registers, so
a response that depends on ``hwdata`` can only be given one cycle into the
data phase. Writes to ``CONTROL`` and ``COPY_COUNT`` therefore take one wait
state, and a write of ``START`` = 1 then waits for the core as a copy table
access does, about eight ``hclk`` cycles in all. All other accesses to
``ID``, ``STATUS``, ``FRAME_BANDS``, ``COPY_COUNT``, ``COPY_INDEX``,
``COPY_DATA_LO`` and ``BAND_COUNT`` complete without a wait state. A read in
the address phase that follows a write returns the written value.

Status. ``BUSY`` is high from the end of a ``START`` write until the last
exposure beat of the frame has been taken by the hub. ``DONE`` is set at that
point, in the same ``hclk`` cycle in which ``BUSY`` falls. ``START`` clears
``BAND_COUNT``, which then counts the bands whose last beat the hub has taken.
The three error flags are set by the events that the design plan and the
source stream section name, and stay set until cleared. The core sends these
values in a status word about every 6 ``hclk`` cycles (see "Clocks and
resets"), so ``BAND_COUNT`` and the flags follow the core by up to about 10
``hclk`` cycles. An event that arrives in the cycle of a write of 1 to its
flag leaves the flag set.

An ERROR response is two cycles, the first with ``hreadyout`` low and the
second with it high, both with ``hresp`` high. An ERROR known from the address
phase is these two cycles alone. One that depends on ``hwdata`` (``START``
while ``BUSY`` or with ``FRAME_BANDS`` = 0, ``COPY_COUNT`` above 256) follows
one wait state, and one that waits for the core follows the core's answer. No
register changes on an access that gets an ERROR response. The cases are:

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - any address not in the table, or a ``haddr`` not word-aligned
     - ERROR
   * - ``hsize`` other than 2
     - ERROR
   * - write to ``ID`` or ``BAND_COUNT``
     - ERROR
   * - write of ``START`` = 1 while ``BUSY`` or with ``FRAME_BANDS`` = 0
     - ERROR, no frame starts
   * - write of ``CONTROL`` with bit 0 = 0
     - OKAY after one wait state, no effect
   * - write to ``FRAME_BANDS``, ``COPY_COUNT``, ``COPY_INDEX`` or ``COPY_DATA_*`` while ``BUSY``
     - ERROR
   * - read of ``COPY_DATA_HI`` while ``BUSY``
     - ERROR
   * - write to ``COPY_COUNT`` of a value above 256 (all 32 bits of ``hwdata`` count)
     - ERROR
   * - ``START``, or a read or write of ``COPY_DATA_HI``, while the core is in reset
     - ERROR
   * - ``START``, or a read or write of ``COPY_DATA_HI``, that the core refuses because a frame is still running
     - ERROR
   * - write to ``COPY_COUNT`` of 0 to 256
     - OKAY after one wait state
   * - ``STATUS``, ``FRAME_BANDS``, ``COPY_INDEX``, ``COPY_DATA_LO``, ``BAND_COUNT``, ``ID``, and reads of ``COPY_COUNT``
     - OKAY with no wait state

The core refuses a command only where ``BUSY`` in the register block is out
of date, which can happen for a few cycles after a reset of the bus alone.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous to each other. Both clocks must run
while either reset is asserted. Each clock may run at any frequency up to its
rated one and may stop while neither reset is asserted. Figures given in
``hclk`` cycles hold at the rated frequencies.

Reset depth
~~~~~~~~~~~

Each reset input enters a reset synchronizer of two flip-flops with an
asynchronous clear, which are the only such flip-flops in the design, and
then two plain flip-flops before any fan-out. Both edges therefore reach the
logic in step with its clock. The core reset then passes one port register
at the top and two stages inside each partition, and the top's own core logic
takes it from a chain of three plain stages, so that every core register
leaves reset on the same edge.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - stages
     - asserted at the logic
     - released at the logic
   * - ``rst_n``
     - ``clk``
     - 2 synchronizer, 2 plain, 3 more
     - 5th ``clk`` edge after the fall
     - 7th ``clk`` edge after the rise (8th if the first stage goes metastable)
   * - ``hresetn``
     - ``hclk``
     - 2 synchronizer, 2 plain
     - 2nd ``hclk`` edge after the fall
     - 4th ``hclk`` edge after the rise (5th if metastable)

The logic's registers take the reset on the next edge, so ``src_tready`` and
``exp_valid`` are low after the 6th ``clk`` edge after the fall of ``rst_n``,
and ``hreadyout`` is high after the 3rd ``hclk`` edge after the fall of
``hresetn``. A beat that moves on the 6th ``clk`` edge belongs to the frame
that the reset ends.

The last core stage of the top is synchronized into ``hclk`` (core ready),
and the last bus stage into ``clk`` (bus ready), each through a two-flop
synchronizer, which adds two or three edges of the receiving clock.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

While either reset is seen, both ends of every handshake between the
domains are cleared. A reset of one domain must last until the other domain
has seen it, has cleared its end, and the cleared level has come back
through a synchronizer. Otherwise the domain that leaves reset could act on a
request that was raised before the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - at 1.47 GHz and 500 MHz
   * - ``rst_n``
     - 4 ``hclk`` periods + 3 ``clk`` periods
     - 15 ``clk`` cycles (10.04 ns)
   * - ``hresetn``
     - 4 ``clk`` periods + 3 ``hclk`` periods
     - 5 ``hclk`` cycles (8.72 ns)

For ``rst_n``, the register block sees core ready fall within three ``hclk``
edges and clears its request and acknowledge on the fourth. The cleared
levels reach the core through a synchronizer within three ``clk`` edges.
The core reset stays asserted at the logic for at least the low time of
``rst_n``, so this low time is enough. The figure for ``hresetn`` follows in
the same way with the clocks exchanged.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone ends any frame. ``src_tready`` and ``exp_valid`` are low,
and no beat is taken or given until the next ``START``. The register block
keeps every register, ``BUSY`` reads 0, and ``DONE`` and the error flags are
unchanged. An event or band that the core completes less than one status word
(about 10 ``hclk`` cycles) before the reset may be lost. A ``START`` or
``COPY_DATA_HI`` access that is waiting for the core ends with ERROR, and so
does every such access until core ready has risen, two or three ``hclk``
cycles after the core leaves reset. A ``COPY_DATA_HI`` write that the tile
fetch has already begun when the core reset comes may have written its entry:
after the ERROR the entry holds either the old or the new word, and
``COPY_INDEX`` is not advanced. Software that gets an ERROR on
``COPY_DATA_HI`` writes the entry again.

A bus reset alone returns the register block to its reset values. A frame that
is running goes on with the core's own copies of ``FRAME_BANDS`` and
``COPY_COUNT``, and events that occur meanwhile are held in the core and set
their flags after the reset. An event raised less than one status word before
the reset may set its flag after the reset or be lost. ``BUSY`` reads 0 until
the first status word after the reset, about 10 ``hclk`` cycles later. A copy
table access that the tile fetch has already begun completes there, and its
result is dropped.

``hresetn`` resets the AHB-Lite bus as well: while it is low the block must
not be addressed, as AHB-Lite requires of masters in reset, and a transfer
that its fall cuts is abandoned. During a bus reset ``hreadyout`` is high. An
access whose address phase falls while the bus reset is still being released
(``hresetn`` already high, the block still in reset) is captured,
``hreadyout`` is held low, and the access is served as soon as the block
leaves reset.

Crossings
~~~~~~~~~

Every signal that crosses between ``clk`` and ``hclk`` passes through a
two-flop ``sync_cell`` or is data held stable by a handshake through one.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - synchronized
     - held data
   * - command
     - ``hclk`` to ``clk``
     - request
     - command kind, ``FRAME_BANDS``, ``COPY_COUNT``, ``COPY_INDEX``, entry (64 bits)
   * - command response
     - ``clk`` to ``hclk``
     - acknowledge
     - refused flag, frame parity, entry (64 bits)
   * - status word
     - ``clk`` to ``hclk``
     - request, and its acknowledge back
     - ``BAND_COUNT``, ``BUSY``, frame parity, ``DONE`` and the three error events
   * - core ready
     - ``clk`` to ``hclk``
     - the level
     -
   * - bus ready
     - ``hclk`` to ``clk``
     - the level
     -

Command. The register block loads the held registers, which have no reset,
and then raises the request, provided the acknowledge is low. The core takes
the command when it sees the request with its acknowledge low. It refuses
``START`` and copy table accesses while its own frame flag or the tile
fetch's ``sts_busy`` is high. A ``START`` that is taken loads ``cfg_bands``
and ``cfg_copy_count`` and pulses ``cfg_start``. A copy table access pulses
``cfg_table_write`` or ``cfg_table_read`` and waits for ``sts_table_done``.
The core then loads the response and raises the acknowledge. The register
block completes the bus access, with ERROR if the command was refused, and
drops the request. The core drops the acknowledge when it sees the request
low. The held data are stable from before the request rises until the
acknowledge has fallen, and the held registers have no reset, so that a bus
reset during a handshake cannot change a value the core is sampling.

Status. The core captures a status word whenever its request and the
synchronized acknowledge are both low. Events are gathered between captures,
so none is lost, though two of a kind may merge. The register block takes the
word when it sees the request, sets the flags of the events, and
acknowledges.

Frame parity. Each ``START`` that the core takes toggles a parity bit, and the
response to ``START`` carries the new value. The register block takes ``BUSY``
and ``BAND_COUNT`` only from status words with that parity, so a word captured
before the ``START`` cannot clear ``BUSY`` after it. After either reset the
register block adopts the parity of the next word. After a core reset it keeps
``BAND_COUNT`` until the next ``START``.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - an event and a write of 1 to its flag, in one ``hclk`` cycle
     - the flag stays set
   * - the response to ``START`` and a status word, in one ``hclk`` cycle
     - the word's ``BUSY`` and ``BAND_COUNT`` count if it has the new parity
   * - a write of ``FRAME_BANDS``, ``COPY_INDEX`` or ``COPY_DATA_LO`` and a read of it in the next address phase
     - the read returns the new value
   * - a command while the previous handshake is still returning to idle
     - it waits with ``hreadyout`` low
   * - a command and a running frame in the core
     - refused, ERROR
   * - a command waiting for the core and a core reset
     - ERROR; a copy table entry being written holds the old or the new word
   * - a word write and a prefetch read on one error row SRAM, in one cycle
     - the write goes first, the read one cycle later
   * - a beat into the output FIFO and a beat taken by the hub, in one cycle
     - both
