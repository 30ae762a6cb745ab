Mattole-GRS design plan
=======================

Mattole-GRS resamples a binary layout bitmap, drawn at twice the exposure grid,
into 4-bit exposure levels for one optical head of a laser direct imaging
controller. Each output pixel takes the area coverage of its footprint in the
bitmap as an 8-bit gray value, adds the error diffused from its neighbours, and
is requantized to 16 levels. The residual is diffused to the right and to the
line below with the Floyd-Steinberg weights. The controller has one instance
of the block for each of its two heads.

The block is implemented in ASAP7 at a core clock of 1.47 GHz (680 ps) as a
two-level hierarchy. The top level ``grs_top`` holds four instances of the
hardened lane partition ``grs_lane`` (``u_lane_0`` to ``u_lane_3``) and one
instance of the hardened tile fetch partition ``grs_tile_fetch``
(``u_tile_fetch``). The hub that holds the frame store and the head link abuts
the whole south edge.

This document is the specification. Ports, registers and the protocols seen
at them are in the interface description. Integration rules for the parent
chip are in the integration notes.

Sizes and names
---------------

The sizing parameter ``LINE_UNITS`` (written U) is the number of line units in
each lane. It is 8 in this implementation and accepted from 3 to 12. Every
figure below follows from U and from the fixed line width.

U is set in one place, ``DEFAULT_LINE_UNITS`` in ``grs_pkg``. The lanes and
the tile fetch are hardened blocks and are instantiated in ``grs_top`` without
a parameter override, so that the top's RTL is the RTL that each block's views
were built from. They take the package's value, and ``grs_top``'s own
``LINE_UNITS`` must equal it: elaboration stops with an error otherwise.

U is chosen from 3 to 8, because above 8 the 128-bit exposure stream cannot
carry 4U pixels a cycle, as derived under "Throughput". The first estimate
was 50,000 cells a lane, 35,000 for the tile fetch and 25,000 for the top's
own logic, about 260,000 in all.
Synthesis at U = 8 gives about 20,000 cells a lane, 21,000 for the tile fetch
and 21,000 for the top's own logic, about 122,000 in all (run r01). U = 8 is
the value nearest the lane estimate, so U stays at 8 and these counts replace
the estimate.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - at U = 8
   * - output line width
     - 4,096 pixels
     - 4,096
   * - source columns per line
     - 8,192
     - 8,192
   * - tiles per band
     - 32 tiles of 256 source columns (128 pixels)
     - 32
   * - lines per band
     - 4U
     - 32
   * - source rows per band
     - 8U + 1
     - 65
   * - lines per lane
     - U
     - 8
   * - source rows per lane and tile
     - 2U + 1
     - 17
   * - steps per band, P
     - 4096 + 8U + 4
     - 4,164
   * - pixels per step
     - 4U
     - 32
   * - throughput up to U = 8, 4U x 4096 / P
     - pixels per cycle
     - 31.48

.. list-table:: Memories
   :header-rows: 1

   * - level
     - use
     - macro
     - count
     - wrapper
   * - top
     - error row
     - ``fakeram_256x128``
     - 2
     - ``sram_256x128``
   * - lane
     - row store
     - ``fakeregfile_128x64``
     - 2 per lane
     - ``regfile_128x64``
   * - tile fetch
     - copy table
     - ``fakeram_256x64``
     - 1
     - ``sram_256x64``
   * - tile fetch
     - staging banks
     - ``fakeram_256x64``
     - 8
     - ``sram_256x64``

The kit's simulation models of these macros are not used, because the
``fakeram`` models OR a write into the old word and the ``fakeregfile`` model
lacks the LEF's pins. The project's own models in ``rtl/macros`` have the
LEF's pins, overwrite on a write, and give read data after the clock edge.
Every clock gate is instantiated through ``clock_gate`` and every synchronizer
through ``sync_cell``.

Resampling
----------

Source bitmap
~~~~~~~~~~~~~

The bitmap of band b is the 8U + 1 source rows that the hub sends for that
band, numbered 0 to 8U within the band. Source row r of band b lies at
bitmap row 8Ub + r, so the last row of a band is the first row of the next,
and the hub sends it again. The design uses the rows of each band as sent.
Source column c lies in tile c / 256, bit c mod 256 of a beat. Column 8192,
which lies past the end of the line, reads as 0.

Gray value
~~~~~~~~~~

Line y of band b (y = 4Ub + l, l from 0 to 4U - 1) is computed from source rows
2l, 2l + 1 and 2l + 2 of the band. Pixel x takes columns 2x, 2x + 1 and
2x + 2. With the copy's phases px and py in eighths of a source pixel, the
column weights are (8 - px, 8, px) and the row weights (8 - py, 8, py), so
that full coverage sums to 256::

    g = min(255, sum over i, j of wx[i] * wy[j] * s[2l + j][2x + i])

A pixel that no copy covers (see the copy table below) has g = 0.

Error diffusion
~~~~~~~~~~~~~~~

Residuals are 12-bit two's complement numbers with four fraction bits, so one
unit is 1/16 of a gray level. For pixel x of line y the carry forms, in units
of 1/256 of a gray level::

    v = 256 * g + 7 * e[x - 1] + 3 * a[x + 1] + 5 * a[x] + 1 * a[x - 1]

Here e[x - 1] is the residual of the pixel to the left on the same line, and
a[] are the residuals of line y - 1. Residuals outside 0 to 4095 are 0, and so
are all a[] for the first line of a frame. The level and the new residual
are::

    q = min(15, max(0, floor((v + 2176) / 4352)))
    e[x] = floor((v - 4352 * q + 8) / 16)

Level q stands for gray 17q, and 4352 is 17 x 256. The level is the pixel's
4-bit output.

Range of the residual. Suppose every residual so far lies within -136 to +136
(8.5 gray levels). The weights 7, 3, 5 and 1 sum to 16, so the error part of v
lies within -2176 to +2176, and v within -2176 to 65,280 + 2176. Where q is not
clamped, v - 4352q lies within -2176 to +2175 and e[x] within -136 to +136.
Where q is clamped to 0, v is negative and at least -2176, so e[x] is at least
-136. Where q is clamped to 15, v - 65,280 is at most 2176, so e[x] is at most
136. The bound therefore holds for every pixel, and the 12-bit field has more
than three bits of headroom. The formal proof in ``formal/`` checks the bound
on the line unit's RTL.

Copy table
~~~~~~~~~~

The copy table holds up to 256 panel copies, one 64-bit entry each. Entries
beyond the programmed copy count are not read.

.. list-table:: Copy entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - x_start
     - first pixel column
   * - 24:12
     - width
     - pixels, 0 to 4096
   * - 40:25
     - y_start
     - first line of the frame
   * - 56:41
     - height
     - lines
   * - 59:57
     - phase_x
     - px, eighths of a source pixel
   * - 62:60
     - phase_y
     - py, eighths of a source pixel
   * - 63
     - reserved
     - written as 0, ignored

A copy covers pixel x of line y when x_start <= x < x_start + width and
y_start <= y < y_start + height. Columns at 4096 and beyond do not exist. The
table must satisfy three rules: copies do not overlap, each copy is at least
128 pixels wide, and no band meets more than 16 copies. Under these rules a
tile (128 pixels) of one line meets at most two copies. The table need not be
sorted.

Which copy serves a pixel is decided as follows, also where the rules are
broken:

1. Active list. For each band the copies whose lines meet the band
   (y_start < 4U(b + 1) and y_start + height > 4Ub, width and height not 0) are
   taken in order of their index, up to 16. A 17th such copy and those after
   it are left out for that band, and the status flag ``COPY_OVERFLOW`` is set.
2. Segments. For each line of the band and each tile, the copies of the
   active list that cover at least one pixel of the line in that tile are
   taken in order of their index. The first is segment A and the second
   segment B. A third and later copies are left out for that line and tile,
   and ``SEGMENT_OVERFLOW`` is set.
3. Pixel. A pixel covered by segment A takes A's phases. Otherwise a pixel
   covered by B takes B's phases. Otherwise g = 0.

Overlapping copies are thus resolved in favour of the lower index.

Output order
~~~~~~~~~~~~

The 4U pixels of column x of a band leave together, line 0 of the band first.
Pixel n of the band's output stream is pixel x = n / 4U of band line n mod 4U.
Each 128-bit beat holds 32 consecutive pixels, pixel n in bits
4(n mod 32) + 3 to 4(n mod 32). A band is 512U beats (4,096 at U = 8, one
column a beat, with lane k in bits 32k to 32k + 31), and its last beat carries
``exp_last``.

Schedule
--------

All line units advance in lockstep by steps. A step is one cycle in which the
step enable is high. Steps are numbered from 0 at the start of each band, and
band b + 1 begins with the step after step P - 1 of band b.

Line unit j of lane k computes band line l = Uk + j. It starts pixel x in step
s0(k, j) + x, with::

    s0(k, j) = k(2U + 2) + 2j

Line units within a lane are thus two steps apart and the lane boundaries
four. The last line unit starts at step 8U + 4, which is the band's fill.

The four lanes are identical and hold no lane number. Each counts its own
steps from its ``flow_start``, which the top gives lane k with step
k(2U + 2) of band 0. Lane k's own step n is therefore the block's step
n + k(2U + 2), and in its own steps line unit j starts pixel x of every band at
step 2j + x. Steps that a lane takes before its ``flow_start`` in a frame are
idle for it.

The line unit's pipeline has a fixed depth of three steps from the start of a
pixel to its carry. Pixel x of line unit (k, j) is gathered and weighted in
steps s0 + x and s0 + x + 1, its pre-sum is formed in step s0 + x + 2, and its
carry is in step s0 + x + 3. The carry adds three operands: the pre-sum of
256g, 5a[x] and a[x - 1], the term 3a[x + 1], and the loop term 7e[x - 1]. The
offsets of two and four steps deliver a[x + 1] from the line above in the carry
step itself, as the table shows for line unit j + 1 reading line unit j.

.. list-table:: Residual timing, line unit j + 1 at pixel x
   :header-rows: 1

   * - operand
     - formed by line unit j in step
     - used in step
   * - a[x - 1]
     - s0(j) + x + 2
     - s0(j) + x + 4 (pre-sum, held one step)
   * - a[x]
     - s0(j) + x + 3
     - s0(j) + x + 4 (pre-sum)
   * - a[x + 1]
     - s0(j) + x + 4
     - s0(j) + x + 5 (carry)

Across a lane boundary the residual passes through three registers: the
bottom line unit's residual register, an output register in lane k and an
input register in lane k + 1. The extra two steps of skew pay for the two
port registers, so the top line unit of a lane sees its input register
exactly as an inner line unit sees the residual register of the line unit
above it. Every register of the hand-off advances only on a step, so a stall
keeps the timing.

Lane 3's bottom line residuals go into the error row at the top. In the next
band the top drives them to lane 0 as if they came from a lane above lane 0,
whose bottom line unit would start at step -4.

Interface timing in steps
~~~~~~~~~~~~~~~~~~~~~~~~~

These are the contracts between the levels. S(k) is s0(k, U - 1), the start
of lane k's bottom line unit.

.. list-table::
   :header-rows: 1

   * - signal
     - holds
     - during step
   * - lane k ``pix_data[4j+3:4j]``
     - level of pixel x of line unit j
     - s0(k, j) + x + 5
   * - lane k ``err_out_data``, ``err_out_valid`` high
     - residual of pixel x of line unit U - 1
     - S(k) + x + 5
   * - lane k + 1 ``err_in_data``, ``err_in_valid`` high
     - the same residual
     - S(k) + x + 5 (ports joined directly)
   * - lane 0 ``err_in_data``, ``err_in_valid`` high
     - residual of pixel x of the line above the band
     - x + 1

A lane registers ``err_in_data`` on every step, and takes it as 0 in a step
where ``err_in_valid`` is low. It also sets a[-1] and a[4096] to 0 itself, so
``err_in_valid`` may stay high. In the first band of a frame the top holds
lane 0's ``err_in_valid`` low.

Drain. The last pixel of a band (line unit (3, U - 1), x = 4095) is on
``pix_data`` in step P + 4. After the last band of a frame the top therefore
issues five more steps. Lanes take them without data, give no pixels that are
used, and free no row store words for them.

Flow control
~~~~~~~~~~~~

The flow controller at the top issues a step when every lane's ``flow_ready``
is high and the output FIFO can take all pixels that are in flight. The step
reaches every line unit, the error row logic and the deskew after the same
number of register stages:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - flow controller decides
   * - 1
     - controller's ``advance`` register
   * - 2
     - top distribution register, drives the lane's ``flow_advance`` port
   * - 3
     - lane port register
   * - 4
     - step enable register in each line unit; the step is taken at the end
       of this cycle

The top's error row logic and deskew take the step in cycle 4 as well, from
registers of the same depth. ``flow_start`` travels with ``flow_advance`` through the same registers.

``flow_ready`` is a register. When it is high in cycle c, the lane holds all
words that its line units need for 8 steps beyond every step whose
``flow_advance`` it saw at its port up to cycle c - 2. The controller samples
``flow_ready`` into a register and decides in the next cycle, so at most five
steps are issued that the lane has not yet counted when it computes
``flow_ready``, and the lookahead of 8 covers them.

The controller counts the step within the band, the bands left and the five
drain steps, and issues a step when its conditions hold in that cycle.
Output room is counted in pixels. It starts at 9 x 32 (the FIFO), a column
step takes 4U, and every beat that the hub takes returns 32 one cycle
later. A decision in cycle 0 puts its column into the packer in cycle 5, the
beat into the FIFO in cycle 6 and onto ``exp_data`` in cycle 7. The beat is
taken at the end of cycle 7, and its room is seen by the decision of cycle 9.
A step in every cycle at U = 8 therefore needs 9 beats of room, and the FIFO
has exactly that depth. A deeper FIFO would only ride out short drops of
``exp_ready``. Above U = 8 the controller also keeps a copy of the packer's
fill, five cycles ahead, for the rule given under "Output".

Last band. A lane's ``flow_ready`` looks 8 steps ahead, so near the end of a
band it waits for the next band's tiles, which never come after the frame's
last band. In the last band the controller therefore ignores lane k's
``flow_ready`` once it has issued step k(2U + 2) + 2(U - 1) + 4096, the step
after the start of the lane's last pixel. Every step that needs the lane's
data has then been issued with its ``flow_ready`` high. Only lane 0 reaches
that point before the drain.

Throughput
~~~~~~~~~~

In steady state a band takes P steps. The workload test measures whole band
periods, from the first output beat of one band to the first output beat of a
later band, after the first band, and counts the pixels of the bands between.
At U = 8 the sustained rate is 32 x 4096 / 4164 = 31.48 pixels per cycle.
Stalls at a band boundary (for example during the copy table walk) would show
in this figure, which a measure from the first to the last beat of two bands
would hide.

A step gives one column of 4U levels, which is 16U bits. The exposure stream
carries 128 bits a cycle, so it keeps up with one step a cycle only while
16U is at most 128, that is up to U = 8. A band is 512U beats and therefore
takes at least the larger of P and 512U cycles. Below U = 8 the stream is
idle in part of the cycles. Above U = 8 the port limits the rate to 32 pixels
a cycle whatever the number of line units, so the required 4U pixels a cycle
cannot be met there.

.. list-table:: Rate at the ends of the range
   :header-rows: 1

   * - quantity
     - U = 3
     - U = 8
     - U = 12
   * - lines a band, 4U
     - 12
     - 32
     - 48
   * - bits a step, 16U
     - 48
     - 128
     - 192
   * - steps a band, P
     - 4,124
     - 4,164
     - 4,196
   * - beats a band, 512U
     - 1,536
     - 4,096
     - 6,144
   * - least cycles a band
     - 4,124
     - 4,164
     - 6,144
   * - highest rate (pixels a cycle)
     - 11.92
     - 31.48
     - 32.00
   * - exposure stream share at that rate
     - 37.2%
     - 98.4%
     - 100%
   * - measured cycles a band (run r16)
     - 4,124
     - 4,164
     - 6,994
   * - measured rate (pixels a cycle)
     - 11.92
     - 31.48
     - 28.11

The stream share is the fraction of cycles that carry an exposure beat. Above
U = 8 the flow controller also waits on its output room (see "Output"), so a
band at U = 12 takes 850 cycles more than the port needs and the stream
carries a beat in 87.8% of the cycles.

Data movement
-------------

Source stream and ingress
~~~~~~~~~~~~~~~~~~~~~~~~~

The hub sends each band as 32 tiles, west to east. A tile is 8U + 1 beats, one
source row a beat, top to bottom, and bit i of a beat is column 256t + i of
the band. ``src_tlast`` marks the last beat of each tile and ``src_tuser`` the
first beat of a frame. The top's ingress is a registered skid buffer at the
south edge. ``src_tready`` comes from a register and is low while no frame is
running, so beats are never taken outside a frame.

Tile fetch
~~~~~~~~~~

The tile fetch splits each beat into four 64-bit words (word w holds columns
64w to 64w + 63 of the tile, column 64w + i in bit i) and writes them into its
eight staging banks. For each lane and tile it sends U descriptor words, one
for each line unit, then the lane's 2U + 1 source rows (band rows 2Uk to
2Uk + 2U), each as a burst of four words 0 to 3. Tiles go to each lane in
band and tile order. Each lane's link is independent.

.. list-table:: Descriptor word (``link_kind`` = 0), for line Uk + j and one tile
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - segment A first pixel in the tile (0 to 127)
   * - 13:7
     - segment A last pixel in the tile
   * - 16:14
     - segment A phase_x
   * - 19:17
     - segment A phase_y
   * - 20
     - segment A valid
   * - 27:21
     - segment B first pixel
   * - 34:28
     - segment B last pixel
   * - 37:35
     - segment B phase_x
   * - 40:38
     - segment B phase_y
   * - 41
     - segment B valid
   * - 63:42
     - 0

Credits. Each lane stores tiles in S(U) slots, S(U) = min(4, floor(32 /
(U + 1))), and a tile occupies N(U) = 9U + 4 link words (U descriptors and
4(2U + 1) row words). The tile fetch leaves reset with C(U) = S(U) N(U)
credits for each lane (228 at U = 8), spends one
for each word that it sends, and gets one back for each cycle in which the
lane's ``link_credit`` is high. A lane frees a tile's words only after its
line unit U - 1 has taken the last pixel of the tile that needs them, and then
returns N(U) credits, one a cycle. Credits are not reset at a frame start.
The count is kept one cycle behind the link, and the flag that allows an
issue is registered a cycle ahead from the count and the last cycle's issue
and return. No sum then lies between a bank grant and a register.

Copy table walk. The walker reads the copy table up to the copy count, one
entry a cycle, and builds a band's active list while the previous band's list
is in use. For each tile the lanes then form the 4U descriptors from the
active list. Neither step stalls the stream at U = 8.

Staging ring. The eight staging banks hold a ring of 512 source rows. Ring
row i lies at address floor(i / 2), and its word w in bank 4(i mod 2) + w, so
a row fills one group of four banks and consecutive rows alternate between
the groups. Beats are written in the order taken, and a tile takes 8U + 1
consecutive ring rows (7 tiles fit at U = 8, 5 at U = 12 and 20 at U = 3). A
tile is released when every lane has read its last row of it. ``src_ready``
is set only while the ring has room for three more rows and more beats are
due in the frame, because two beats can be on their way behind the register.
The ring and the lane positions restart with each frame, which finds the
ring empty.

Bank arbitration. A taken beat is written in the cycle after the port
register, into the four banks of its group, and never waits. Each lane asks
for at most one bank a cycle. It loses when the writer uses the group of
that bank or when a lane ahead of it in the rotating order asks for the same
bank, and the order rotates every cycle. Nothing is held from one cycle to
the next, so the scheme cannot deadlock. A lane that loses keeps its request,
every lane that wins moves on to its next bank, and a streaming writer leaves
each group free every other cycle, so a waiting lane is served within a few
cycles. The load is about 4.3 accesses of 8 a cycle at U = 8.

Lane sender. Each lane walks its tiles in order. It issues one word a cycle
at most, and only while it holds a credit, which it spends at the issue
because nothing after the issue can stall. A row word is issued when the lane
wins its bank, and only once the ring's write count shows the row as staged.
Row words reach the port three cycles after the issue and descriptors five,
so the first row read of a tile waits two cycles after the last descriptor
to keep the link order. Both kinds of word pass one outgoing register in the
lane before the port register, which drives nothing else and is placed at
the pin.

Descriptor builder. Each lane has its own four-stage builder that reads the
active list of the band in hand. The stages are:

1. the copies of the list that cover the line in the tile,
2. segment A as the first of them, and the rest,
3. segment B as the first of the rest, a third copy, and segment A's fields,
4. segment B's fields and the word, in the lane's outgoing register.

A segment that is not valid has all its fields 0. The first and second copy
are selected by one-hot masks, not by index.

Active lists. Two buffers of 16 entries each hold the lists, and band b uses
buffer b mod 2. An entry holds the copy's lines as first and end line within
the band (clipped to 0 and 4U), its first and last pixel column (the last
clipped to 4095) and its phases. The walker tests a copy by comparing its
lines with the first and end line of the band, and clips it in the next
stage. It builds band b's list as soon as no lane is left on band b - 2,
which it sees one cycle after the lane has moved on. The lanes are never
more than 20 tiles apart, because the ring holds no more, so the slowest lane
frees a buffer at least 12 tiles before the fastest one needs it, which at
one word a cycle is longer than a walk of 256 entries. A lane whose band has
no list yet waits.

Events. ``sts_copy_overflow`` pulses once for each copy that a band leaves out
of its list. ``sts_segment_overflow`` pulses once for each line and tile that
meets a third copy, and events of several lanes in the same cycle give one
pulse. ``sts_source_error`` pulses once for each beat whose ``src_last`` or
``src_first`` disagrees with the count. A ``cfg_start`` with ``cfg_bands`` = 0
starts no frame.

Reset. Every input of the tile fetch, ``rst_n`` included, is registered at
the port. The reset passes a second stage before it reaches any logic, so
the tile fetch leaves reset on the same edge as the top's own logic.

Lane
~~~~

Each lane stores its tiles in two ``fakeregfile_128x64`` (one write port from
the link, one read port for the line units). A read sequencer keeps, for each
line unit, the window of its three source rows. ``flow_ready`` tells the top
whether the lane holds the words for the steps ahead.

Every input of the lane, ``rst_n`` included, is registered once before use.
The step is taken in the cycle after the port register, and the lane makes
its decisions for a step in the port register cycle: which unit starts, which
pixel each unit gathers and under which phases, which rows shift and which
words are read. The results are registered for the step cycle.

Row store. Even source rows of the lane go into one register file and odd
rows into the other, and tiles fill the S(U) slots in turn. The descriptors
are kept in flip-flops, each line unit holding its own descriptor for every
slot. A slot counts as full once the last row word of its tile is written,
and it is freed, with N(U) credits returned one a cycle, in the step in which
line unit U - 1 gathers pixel 128t + 127 of tile t.

.. list-table:: Row store addresses
   :header-rows: 1

   * - rows
     - register file
     - address of word w of row r in slot s
   * - r even
     - ``u_rows_even``
     - 4(U + 1)s + 2r + w
   * - r odd
     - ``u_rows_odd``
     - 4Us + 2(r - 1) + w

Row windows. Each of the 2U + 1 source rows has a shift register that moves
two columns a step. An even row 2i between two line units is shared: unit
i - 1 leads it as its bottom row and unit i trails it by two pixels as its top
row. A row's regular loads bring word w (w = 1 to 127) in the step before its
leader needs column 64w, at most one row of each register file a step. Row 0
has the same leader as rows 1 and 2 and loads one step earlier. Column 8192
is the zero that the register shifts in. The first word of a band is not
read on a step. It is read ("primed") in any cycle in which the register file
is free, as soon as the row's last pixel of the previous band is gathered and
the band's first tile is whole, because band 0 of a frame begins right after
``flow_start``.

The rows stand still for the first five pixels of their leader, which the
units pick out of the window by position. After the last band of a frame
every lane runs exactly five steps into a band that is never sent (the drain
for lane 0, the steps before ``flow_start`` for the others). Those steps
gather pixels 0 to 4 at most, so they read no word and free no tile, and the
primed words are still in place when ``flow_start`` restarts the units at
step 0. A frame must therefore end with no more than the five drain steps.

Line unit. The unit's valid flags follow its pixels, and a restart clears
those of the pixels in flight.

.. list-table:: Line unit pipeline, pixel x of unit j
   :header-rows: 1

   * - step
     - work
   * - 2j + x (gather)
     - taps of the three rows, row sums r = (8 - px) s0 + 8 s1 + px s2, and
       r0 + r1 and r2 - r0
   * - 2j + x + 1 (weight)
     - g = min(255, 8 (r0 + r1) + py (r2 - r0))
   * - 2j + x + 2 (pre-sum)
     - with g = 16h + l, quotient h - [l < h], and 5a[x] + a[x - 1] + 8 +
       256 (g mod 17) with the offsets 0, -2184 and -4352
   * - 2j + x + 3 (carry)
     - one add of 3a[x + 1] + 7e[x - 1] to each of the three, then the level
       is quotient + 1 where the second sum is not negative and the quotient
       is below 15, and e[x] is the first or third sum shifted right by four
   * - 2j + x + 4
     - level and residual registers
   * - 2j + x + 5
     - ``pix_data``, and for unit U - 1 ``err_out_data``

A unit's residual register holds 0 after a step in which it carried no pixel.
Inner units thus read a[-1] and a[4096] as 0 from the unit above, and every
unit finds e[-1] = 0 in its own register. Unit 0 masks a[x - 1] at x = 0,
a[x + 1] at x = 4095 and every value that comes with ``err_in_valid`` low.

Flow control. A tile is claimed when the lookahead first reaches a read from
it: tile t (1 to 31) when the lane counts step 128t - 11, that is 8 steps of
lookahead plus the three steps by which row 0 reads ahead of pixel 128t, and
the next band's first tile at step P - 8. ``flow_ready`` registers whether
every claimed tile is whole, with the claim of the step in the port register
already counted. After
reset the first tile of the first band counts as claimed, which covers the
wait for ``flow_start``. In the last band of a frame lane 0 claims a next
tile that never comes, so its ``flow_ready`` falls at its step P - 8 and
stays low until the next frame's first tile arrives.

Error row
~~~~~~~~~

Two ``fakeram_256x128`` hold one line of 4,096 residuals, eight to a word in
bits 95 to 0 (residual of pixel 8w + i in bits 12i + 11 to 12i). Bits 127 to
96 are written as 0 and not read. Word w lies in the SRAM w mod 2 at address
w / 2.

Lane 3's ``err_out_data`` is registered at the east side in every cycle, and
the register is marked valid in the cycles in which the top takes a column
step (steps 8U + 9 + x, see "Output"). Two more register stages carry the
residual and its mark west to the word assembler, which shifts in eight
residuals and writes the word in the next cycle. Each SRAM thus gets one
write every 16 steps.

Lane 0's ``err_in_data`` register loads a[x] in step x, for x from 0 to 4095
in every band but the drain, so that it holds a[x] during step x + 1. A
prefetch keeps the word being shifted out and the next word. A read is
issued as soon as the slot for the next word is empty, and its data reach the
slot three cycles later, while the word in use lasts at least eight cycles.
``err_in_valid`` is low from ``START`` until the last step of the frame's first
band, so lane 0 takes zeros in that band. The SRAMs are not cleared, and the
reads of the first band return whatever they hold.

A write and a read that meet on one SRAM in one cycle are resolved in favour
of the write, and the read is issued a cycle later. Reads stay within two
words of lane 0, so the read of word w for band b + 1 comes after band b has
written it and before band b + 1 writes it again. Band b writes word w in
step 8U + 16 + 8w, and word 511 in step 4 of band b + 1 or of the drain. The
read of words 0 and 1 for band b + 1 follows steps 4087 and 4095 of band b,
and that of word w >= 2 follows step 8w - 9 of band b + 1, well before that
band writes word w in step 8U + 16 + 8w.

Output
~~~~~~

The deskew passes line unit (k, j)'s level through 8U + 5 - s0(k, j)
registers, the first of which is the top's port register for ``pix_data``.
Every stage advances with the top's step in cycle 4, so the level of pixel x
leaves every line unit's chain in the same step 8U + 9 + x, that is
8U + 4 - s0(k, j) steps later than it left the lane. At U = 8 the chains
hold 4,480 flip-flops. The column steps are steps 8U + 9 to P - 1 of each
band and steps 0 to 4 of the next band or of the drain. The packer takes the
column in the cycle after its step.

A column is 16U bits, line l of the band in bits 4l + 3 to 4l, so that lane
k fills bits 4Uk + 4U - 1 to 4Uk. The packer appends each column above
the bits that it holds and writes a 128-bit beat into the output FIFO in
every cycle in which it holds at least 128 bits. It holds up to
128 - g + 16U bits, g = gcd(16U, 128). A band ends on a beat boundary, and
the beat that empties the packer after the band's last column carries
``exp_last``.

The output FIFO holds 9 beats, an array of 8 and the register that drives
``exp_data``, ``exp_valid`` and ``exp_last``. Every beat is written into the
array, and a beat that finds the FIFO empty is also read through to the
output register in the same cycle, so ``exp_ready`` reaches only the
pointers and the enable of the output register. The depth is derived under
"Flow control".

Above U = 8 a column can complete two beats, and the 128-bit port limits the
rate. The flow controller then holds a column step while the packer would
still hold a whole beat when the column arrives, and the FIFO of 9 beats
does not cover the longer loop. The resulting rate at U = 12 is given under
"Throughput".

Floorplan, clocks, power and test
---------------------------------

The four lanes sit side by side along the north edge in orientation R0, lane
0 at the west, so that lane k's east error pins face lane k + 1's west error
pins across a channel of at most 12 um. Below them, across a channel of the
same width, runs the south band: the error row SRAMs, the register block and
the reset synchronizers in its west part, the tile fetch in the middle above
the source pins, and the deskew, packer and output FIFO in its east part
above the exposure pins. The die is 1.3:1. The outlines are derived from the
synthesized areas in "Mattole-GRS floorplan", which also gives the macro and
pin placement, the power grid and the scan chains.

The tile fetch holds its nine SRAMs in two rows, the copy table and banks 0
to 3 along its north edge and banks 4 to 7 along its south edge, bank b + 4
below bank b. The row channel between the rows crosses the whole partition
and carries every wire that passes a column of macros, and the lanes'
senders stand in it. Each lane's link pins stand on the tile fetch's north
edge over one bank of the north row, lane k over bank k, on M5. The link
registers stand straight below their pins on the row channel's north side,
where they are held through the first global placement, and a soft blockage
keeps the placer's logic out of channel B's south pocket. At the top the
links rise into the channel between the band and the lanes, lane 2's almost
straight to its lane, those of lanes 0 and 1 west along the channel and
lane 3's east. Run r49 built this plan with 464 link repeaters at the top,
where the east-edge pins of release 1.1 needed 887 (run r41). A first try of
the north-edge pins (run r36), with the link registers moved under their
pins only after placement, overflowed the channels between the macro
columns by up to 4,550 tracks in the global route.

The clock enters at the south edge and an H-tree on M6 and M7 drives the five
partition taps with matched buffers and wire, as "Mattole-GRS clock tree"
describes with its measured arrivals. Clocks, modes, I/O budgets, the
partitions' port budgets and every timing exception are in "Mattole-GRS
timing". Scan uses the kit's scan flip-flops, swapped in after the
floorplan and stitched by location after a first global placement: four
chains in each partition, four on ``clk`` and one on ``hclk`` at the top, each
partition chain on its own top-level scan port pair.

Clock gates stop the clock of what is idle, and only there. Every memory's
clock runs only in the cycles in which the memory is enabled: each
register file port on its own enable, and each SRAM on its chip enable.
Two register groups that load in few cycles have a gate each: every line
unit's descriptor slot and every entry of the walker's active list. Their
enable is the write condition that the ungated register used. Registers that
load in most cycles stay on the ungated clock. Each entry of the output
FIFO's array loads in one cycle of eight at full rate, and the array stays
ungated: the top's register tree is built on its H-tree branch, and there a
gated branch gets a tree of its own about 100 ps later than the other
registers, which the skew over both levels cannot take for a saving of
under 2 mW.

Each gate is the kit's integrated gate, whose latch holds the enable while
the clock is high, so an enable that changes after the rising edge acts at
the next one. An enable computed in cycle n opens the edge that ends cycle
n, so the data of cycle n is loaded, as with the ungated enable. Its test
enable is ``test_mode``, so every gated register and memory is clocked in
every cycle of scan shift and capture. In capture the gates are therefore
open whatever their enables, and a fault in an enable's logic that keeps the
gate open cannot be seen by scan; this is accepted, because every enable is
the write condition of the registers it gates and the functional tests cover
it. ``test_mode`` is a static test setting: it changes only with ``clk``
stopped, because the gates' test enable is not timed. The gates follow from
the power analysis of run r35. The memory models hold their read data and
contents when not enabled, so gating them changes nothing seen at a port.

The static IR drop limit of 2.5% is shared as 1.5% at the top and 1.0% in
each partition, and the power sources are the parent chip's bumps as the
integration notes state.

RTL freeze
----------

The RTL was frozen at commit e4b8362, the last change of ``rtl/`` before the
layout work. From then on a change to the RTL needs a reason from a report, a review finding or a
failing test, and the commit that makes it names that reason. The outline is
fixed from the synthesized areas of the frozen RTL at the utilization targets
(62% for the lanes, 61% for the tile fetch, each flop counted at its scan
twin's size and the taps included) and the 1.3:1 die, as derived in
"Mattole-GRS floorplan", section "Outline".

Changes after the freeze:

* ``grs_top`` stops elaboration when its ``LINE_UNITS`` differs from the
  package's ``DEFAULT_LINE_UNITS`` (see "Sizes and names"). Reason: the bench
  runs at U = 3 and U = 12 with only the top's parameter set gave wrong
  levels without any warning (runs r16 and r25). At U = 8 the synthesized top
  netlist is the same file as before, byte for byte, and the top's
  equivalence check passes (run r25).
* Clock gates in front of every memory and of two register groups
  (``clock_gate`` in the memory wrappers, ``line_unit`` and
  ``tile_fetch_walker``), with ``test_mode`` carried to them. Reason: the
  power analysis of run r35, in which each memory clock pin costs about
  3.96 mW at TT in every cycle, enabled or not (106.8 mW over the 27 clock
  pins of the 19 memories), and these register groups hold 5,376 flops over
  the four lanes and the tile fetch that load in under 1% of the cycles. The
  outlines stay those of the freeze, sized from the frozen netlists' placed
  load (``LANE_FROZEN_LOAD`` and ``FETCH_FROZEN_LOAD`` in the flow's
  settings).
* ``ahb_register_block`` keeps ``BAND_COUNT`` from a core reset until the
  next ``START`` completes, while it still takes ``BUSY`` and the frame
  parity from the reset core's first status word. Reason: a failing test,
  ``band_count_reset_tb`` (runs ``frame_cut`` and ``frame_ended``), against
  the interface description's "Reset of one domain alone", which has the
  register block keep every register over a core reset. Only the top's
  logic changes; the partitions' RTL is unchanged.

.. list-table:: Outline at the freeze, U = 8
   :header-rows: 1

   * - level
     - die
     - utilization at the floorplan
   * - ``grs_lane``
     - 66.96 x 92.88 um
     - 61.8%
   * - ``grs_tile_fetch``
     - 130.896 x 122.58 um
     - 61.0%
   * - ``grs_top``
     - 308.448 x 237.06 um (1.301:1)
     - 31.7% of the band
