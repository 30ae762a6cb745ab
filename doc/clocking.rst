Mattole-GRS clock tree
======================

``clk`` reaches the registers of both levels through a tree of three parts:
an H-tree at the top that carries the clock from the ``clk`` pin to the
partitions' clock pins, a tree inside each partition from its clock pin to
its registers, and an ordinary tree for the top's own registers. ``hclk``
gets an ordinary tree at the top from its pin on the west edge. The targets
below hold at the slow, typical and fast corners.

.. list-table:: Targets
   :header-rows: 1

   * - quantity
     - limit
   * - spread of the arrivals at the five partition clock pins
     - 15 ps
   * - skew over every ``clk`` register of both levels
     - 120 ps
   * - insertion delay from the ``clk`` pin to any register
     - 650 ps

H-tree
------

The ``clk`` pin lies on the south edge between the tile fetch and the band's
east part. An input buffer beside the pin drives the feed north through the
channel east of the tile fetch and west along the channel between the band
and the lanes to the root, which stands at the die's centre line over the
tile fetch's clock pin. The feed is cut into wires of at most 80 um by
repeaters at equal steps along that path, each on a row: at U = 8 the path
is about 207 um, so ``htree_repeat_0`` stands on the northward leg and
``htree_repeat_1`` in the channel below the lanes. The length follows from
the clock-path slew limit. The sign-off's extraction reads the tree's wires
at the least width of M6 and M7 (see "Clock-path slew"), about 12 ohm/um,
and so read, the feed of run r54, one wire of 215 um as routed, gives the
root's input 119.4 ps at SS, of which the wire gives about 109 ps. That part grows with
the square of the wire's length, so 80 um keeps it under 16 ps. The feed
lies before the root, so every branch keeps its buffers and wires. The root
drives four buffers beside it, one for each branch:

.. list-table:: Branches
   :header-rows: 1

   * - branch
     - first wire, to
     - second wire, to
   * - west
     - the west branch buffer, midway between lanes 0 and 1
     - the clock pins of lanes 0 and 1
   * - east
     - the east branch buffer, midway between lanes 2 and 3
     - the clock pins of lanes 2 and 3
   * - tile fetch
     - the tile fetch branch buffer, beside the west branch buffer
     - back east to the tile fetch's clock pin, under the root
   * - top
     - the root of the top's own tree
     -

Every path from the root to a partition pin thus passes the same buffers (a
branch driver and a branch buffer of one cell type) and wires of the same
length. The tile fetch's first wire is as long as the lane branches' because
its branch buffer stands beside the west one, and its second wire, from there
back to the pin under the root, is as long as each lane branch's pair of
wires. For that the branch buffers stand at the height y in the channel where

.. math::

   d + (y - y_{fetch}) = d + 2\,(y_{lane} - y)

with d the distance between neighbouring lane clock pins, y\ :sub:`fetch` the
top of the tile fetch and y\ :sub:`lane` the bottom of the lanes, that is two
thirds of the way up the 11.88 um channel. The tile fetch's branch buffer then
drives the same load as a lane branch buffer, so its arrival tracks theirs at
every corner.

The H-tree's nets are routed on M6 and M7 alone, under a non-default rule,
and the router is asked to match the lengths of the three first wires and of
the three second wires within 2 um. The buffers and nets are marked so that
no later repair sizes, moves or reroutes them. Every buffer of the tree is a
``BUFx16f`` of the LVT flavour.

.. list-table:: Routed lengths in run r06, um
   :header-rows: 1

   * - branch
     - first wire
     - second wire
   * - west
     - 81.4
     - 82.7
   * - east
     - 74.3
     - 82.6
   * - tile fetch
     - 77.2
     - 85.2

The router kept the second wires within 2.6 um but not the first ones, where
the east branch is 7 um shorter. Its taps arrive 2.4 ps early at SS, well
inside the limit.

The kit allows only the widths 0.032, 0.16, 0.288, 0.416 and 0.544 um on M6
and M7, so a wire of twice the least width (0.064 um) is not legal, and the
router drew such a rule at the least width. The rule is therefore 0.16 um
wide, the next legal width, at 0.144 um spacing, twice what a wire of that
width needs.

Script and settings
~~~~~~~~~~~~~~~~~~~

``flow/htree.py`` has two commands. The clock tree stage of the top first
runs ``build``, which plans the tree from the top's outline
(``outline.json``), the partitions' LEF views and the ``clk`` pin of the
placed top, and writes ``htree.tcl`` beside the layout. The Tcl places the
nine buffers, moves every ``clk`` load but the partitions to the top branch,
connects the tree's nets, sets the routing rule and the matched lengths,
marks the tree against later repair and prints each tap's estimated arrival
at SS. ``flow/cts.tcl`` sources it before it builds the register trees::

   python3 flow/htree.py build --outline build/grs_top/outline.json \
     --def build/grs_top/place.def --lef PARTITION.lef ... \
     --buffer BUFx16f_ASAP7_75t_L --layers M6-M7 --tcl build/grs_top/htree.tcl

After the final layouts, the clock report step measures the arrivals at each
corner in ``reports/clock_CORNER.txt`` of every level, and ``report``
tabulates them in ``reports/clock_arrivals.rpt`` of the top
(``make LEVEL=grs_top clock-report``)::

   python3 flow/htree.py report --arrivals build/grs_top/reports/clock_ss.txt \
     build/grs_top/reports/clock_tt.txt build/grs_top/reports/clock_ff.txt \
     --partitions build --out build/grs_top/reports/clock_arrivals.rpt

.. list-table:: Settings of the clock trees
   :header-rows: 1

   * - setting
     - value
     - file
     - use
   * - ``HTREE_BUFFER``
     - ``BUFx16f_ASAP7_75t_L``
     - ``flow/grs_top.mk``
     - every buffer of the H-tree
   * - ``HTREE_LAYERS``
     - ``M6-M7``
     - ``flow/grs_top.mk``
     - layers of the H-tree's nets
   * - ``HTREE_PAD_BUFFER``
     - ``BUFx4_ASAP7_75t_L``
     - ``flow/grs_top.mk``
     - buffers in series on the top branch
   * - ``CLOCK_WIRE_LAYER``
     - ``M6``
     - ``flow/grs_top.mk``
     - the top's register tree
   * - ``CTS_BUFFERS``
     - ``BUFx4``, ``BUFx8``, ``BUFx12f`` (LVT)
     - ``flow/config.mk``
     - register trees, the last one as root
   * - ``CTS_MAX_SKEW``
     - 30 ps
     - ``flow/config.mk``
     - skew bound of every register tree
   * - ``CLOCK_INSERTION``
     - 215 ps
     - ``flow/config.mk``
     - mean insertion of the partitions' trees at SS, and the top branch's
       target behind the mean tap arrival

The Makefile clears the ``HTREE_*`` settings for the partitions, because a
make passes its environment on to the other levels' runs.

Partition trees
---------------

Each partition builds its own tree from its clock pin with a skew limit of
30 ps. The tree is built from the clock port itself, because a tree built on
a given net leaves the nets behind clock gates as they are, with no buffers
below the gates (231 ps of slew at 42 descriptor registers in a first trial).
Built from the port, the tree builder places each register group's gate at
the level that balances the gated branch against the rest of the tree.

The memories' clock pins are taken off the tree while it is built, because
the tree builder would otherwise balance them on a tree of their own. Each
memory then gets its own buffer next to its clock pin, fed from the net one
level above the leaf of its nearest ungated register. A memory clock pin
loads a leaf like fifty register pins, and on a shared leaf it arrived about
50 ps after the registers. Each gated clock pin has a gate and a buffer of
its own (a register file has two of each, one for each port). The gate
stands next to the memory, between that net and the buffer, so the gated
memory's clock comes one gate delay later than it did without the gate. The search for the nearest
register passes buffers and inverters alone, so that a memory is never hung
on a gated branch.

Both partitions aim at the same mean insertion delay at the slow corner (215
ps), so that the top sees the same arrival behind every tap. A partition whose
tree comes out earlier gets buffers in series at its clock pin until its mean
is within half a buffer of the target.

Top tree
--------

The top branch feeds an ordinary tree for the top's registers, built with the
same skew limit on the branch's net. Buffers in series at its root bring the mean arrival at the
top's registers to the mean tap arrival plus the partitions' insertion delay,
so that registers on either side of a partition port see about the same
clock. The error row SRAMs join this tree as the memories do in the
partitions.

Port budgets count from the mean arrival at the registers. The constraints
are therefore read again once the trees stand, with ``::clock_tree_built``
set, before timing repair.

Clock-path slew
---------------

Every level's constraints limit the slew on clock paths to 80 ps in both
modes (``set_max_transition -clock_path``). The limit follows from the
registers' clock-to-output delay. At the slow corner the delay of a
``DFFHQNx1`` rises from 92.6 ps at a clock slew of 40 ps, about what a leaf
of the trees gives, to 98.5 ps at 80 ps, and by a further 7.7 ps at 160 ps.
A clock edge of 80 ps thus costs a path at most about 6 ps, under 1% of the
680 ps period, and it leaves the rest of the tree's budget to skew and
insertion. The limit is also the point of the kit's characterization tables
nearest that figure, so no timing is read off an extrapolated value.

The trees are built to meet the limit at the slow corner. Each memory's own
buffer is the strongest of the tree, because a register file's two clock pins held an
8x buffer at 89 ps (run r14). The own clock slew check reads the slew at
every pin of each tree (buffers, gates, memory and register clock pins, and
at the top the H-tree and the partitions' clock pins) in each mode at SS, TT
and FF, and ``make signoff`` fails where one is over. It reads each layout
twice, with the flow's extraction and with the open extractor's ("Mattole-GRS
checks", "Timing sessions"). The two differ on the H-tree's wires, which run
under a non-default rule of 0.16 um, five times the least width of M6 and
M7: the flow's extraction reads them at that width, and the open one, as
the sign-off's parasitics do, at the least width, with about four times
the resistance. On the feed of run r54, one wire of 215 um, they gave
799 and 2,946 ohm and the root's input 69.8 and 119.4 ps at SS. The
repeaters on the feed (see "H-tree") were sized by the open reading. Before
the limit was set, run r14's layouts read worst slews at SS of 89.1 ps in
the lane (the clock pins of a register file), 58.5 ps in the tile fetch and
66.5 ps at the top (the H-tree's root input).

Measured arrivals
-----------------

The flow's clock report step measures every arrival on the extracted layouts
at each corner, and ``flow/htree.py`` tabulates them in
``reports/clock_arrivals.rpt`` of the top. The figures below are from run r56
(release 1.1.2's build, whose partitions are run r50's), in ps from the
``clk`` pin, with run r53's (release 1.1.1) in parentheses. Register arrivals
cover both levels, each partition's own arrivals being added to its tap. The
partitions are loaded by their abstract views in the top's report. The
feed's two repeaters (see "H-tree") make every arrival about 30 ps later at
SS than in run r53, where the feed was one wire.

.. list-table:: Tap arrivals, run r56 (run r53)
   :header-rows: 1

   * - corner
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - tile fetch
     - tap spread
   * - SS
     - 185.0 (154.5)
     - 184.9 (154.3)
     - 184.5 (153.1)
     - 184.4 (152.7)
     - 187.5 (157.9)
     - 3.1 (5.2)
   * - TT
     - 139.0 (117.3)
     - 138.9 (117.1)
     - 138.6 (116.2)
     - 138.4 (115.8)
     - 141.1 (120.1)
     - 2.7 (4.3)
   * - FF
     - 112.8 (96.5)
     - 112.7 (96.3)
     - 112.4 (95.4)
     - 112.3 (95.0)
     - 114.7 (99.2)
     - 2.4 (4.2)

In run r29 the top branch left ``htree_drive_top`` at 105.5 ps (SS), 79.5 ps
(TT) and 65.2 ps (FF), midway between early and late in a timing session of
the top with its partitions' views. Its padding buffers and register tree
bring the top's registers to the arrivals below.

.. list-table:: Register arrivals, run r56 (run r53)
   :header-rows: 1

   * - corner
     - top's registers, first, mean, last
     - both levels, first to last
     - skew
     - insertion
     - hub window
   * - SS
     - 373.4, 379.1, 401.7 (340.9, 347.2, 368.1)
     - 373.4 to 440.3 (340.9 to 410.7)
     - 66.9 (69.8)
     - 440.3 (410.7)
     - 378.1 to 386.7 (345.8 to 357.1)
   * - TT
     - 279.0, 284.1, 299.5 (255.8, 261.3, 275.6)
     - 276.5 to 324.6 (253.9 to 303.6)
     - 48.1 (49.7)
     - 324.6 (303.6)
     - 283.3 to 292.4 (260.3 to 271.9)
   * - FF
     - 224.7, 230.2, 241.0 (207.0, 212.8, 223.2)
     - 221.2 to 258.5 (203.9 to 243.0)
     - 37.3 (39.1)
     - 258.5 (243.0)
     - 229.8 to 238.4 (211.5 to 223.2)

Against the targets of 15 ps tap spread, 120 ps skew and 650 ps insertion,
the largest figures of run r56 are 3.1 ps, 66.9 ps and 440.3 ps, all at SS.
The tile fetch's tap lies 1.9 to 3.1 ps later than the lanes', where it lay
2.7 to 5.2 ps later in run r53. The partitions are the same, so the taps
move with the top's own tree and wiring. The own clock tree check, which
times both levels flat with the partitions' own netlists and parasitics and
reads late arrivals, gave 6.4 ps, 57.8 ps and 449.3 ps at SS on the same
layouts (8.7 ps, 61.1 ps and 419.1 ps in run r53). It takes
each tap at the first cell inside the partition. The hub window is the
arrival at the top's registers behind the source and exposure stream ports,
which the hub's own boundary registers must match (see the integration
notes).
