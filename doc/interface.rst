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
     - core clock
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
     - north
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

Copy table window. A write to ``COPY_DATA_HI`` writes the entry
{``COPY_DATA_HI``, ``COPY_DATA_LO``} to the copy table at ``COPY_INDEX`` and
then adds one to ``COPY_INDEX`` (255 wraps to 0). A read of ``COPY_DATA_HI``
reads the entry at ``COPY_INDEX``, returns bits 63:32, and loads bits 31:0 into
``COPY_DATA_LO``, leaving ``COPY_INDEX`` unchanged. Both accesses cross to the
core clock, so the slave holds ``hreadyout`` low until the core has completed
them.

``BUSY`` is high from the end of a ``START`` write until the last exposure
beat of the frame has been taken by the hub. ``DONE`` is set at that point.
The three error flags are set by the events that the design plan and the
source stream section name, and stay set until cleared.

An ERROR response is two cycles, the first with ``hreadyout`` low and the
second with it high, both with ``hresp`` high. No register changes on an
access that gets an ERROR response. The cases are:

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
     - OKAY, no effect
   * - write to ``FRAME_BANDS``, ``COPY_COUNT``, ``COPY_INDEX`` or ``COPY_DATA_*`` while ``BUSY``
     - ERROR
   * - read of ``COPY_DATA_HI`` while ``BUSY``
     - ERROR
   * - write of ``COPY_COUNT`` above 256
     - ERROR
   * - ``START``, or a read or write of ``COPY_DATA_HI``, while the core is in reset
     - ERROR
   * - ``STATUS``, ``FRAME_BANDS``, ``COPY_COUNT``, ``COPY_INDEX``, ``COPY_DATA_LO``, ``BAND_COUNT``, ``ID``
     - OKAY with no wait state
