Mattole-GRS timing
==================

Mattole-GRS runs its datapath on the core clock ``clk`` at 680 ps and its
register block on the AHB-Lite clock ``hclk`` at 2 ns. The two clocks are
asynchronous. The four lanes and the tile fetch are hardened partitions that
see ``clk`` only, and every port of a partition is registered inside it. The
constraints are written for each level and mode in ``constraints/``, and the
sign-off configurations hold the same budgets as limits.

Clocks
------

Each clock is named after its port.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, func
     - period, shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - ``clk``
     - 680 ps
     - 5 ns
     - 20 ps
     - 8 ps
   * - ``hclk``
     - ``hclk``
     - 2 ns
     - 5 ns
     - 60 ps
     - 8 ps

The partitions define ``clk`` alone, with the same periods and uncertainty.
The SDC files are in picoseconds and femtofarads, as the ASAP7 libraries are.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - func
     - 0
     - 0
     - normal operation, the main mode
   * - shift
     - 1
     - 1
     - scan shift, chains clocked at 5 ns

Both inputs are held by case analysis in each mode. Every port budget below
applies in both modes, except where a table names one mode.

The layout flow repairs timing with the functional constraints. At the top
a hold repair with the shift constraints runs first, after the clock tree,
because the functional mode cuts the paths from the scan inputs, and the
buffers that it adds behind the scan inputs are kept from later repair.

Corners and variation
---------------------

Setup is signed off at the slow corner (SS, 0.63 V, 100 C) and hold at the
slow and fast (FF) corners. Each corner applies an on-chip variation of 5%
to cells and nets (early 0.95, late 1.05). The ASAP7 memory macros have one
typical Liberty view for all corners, so their cell delays are derated by 10%
instead. At the top, the partitions are timed by their own views for each
corner.

Flow margins
------------

The layout flow times each layout with both corners loaded in one session,
and sign-off times each corner in a session of its own. On the layouts of
run r14 the two read the same endpoints a few ps apart.

.. list-table::
   :header-rows: 1

   * - level and check
     - endpoint
     - flow
     - sign-off
     - sign-off less flow
   * - lane, setup at SS
     - ``port_link_data[26]`` from ``link_data[26]``
     - +3.5 ps
     - +0.9 ps
     - -2.6 ps
   * - tile fetch, hold at FF
     - ``u_source.data_q[166]`` from ``src_data[166]``
     - +4.9 ps
     - -0.1 ps
     - -5.0 ps
   * - tile fetch, setup at SS
     - ``link1_data[27]`` from ``g_lane[1].u_lane.link_data[27]``
     - +4.3 ps
     - +20.6 ps
     - +16.3 ps

Both optimistic readings are port paths, and two causes account for them.
The port budgets count from a register at the level's mean clock arrival,
which the constraints' helper picks in each session, and the flow's pick
arrived 1.7 ps (lane, SS) and 3.0 ps (tile fetch, FF) later than sign-off's.
The constraints also name the ports' driving cell without a library, so with
both corners loaded the fast corner's input ports are driven by the slow
corner's buffer, and an input port with its input buffer read 2.1 ps more at
FF in the flow. The extractions differ too, although both read the kit's
rules file with the same via resistances: on the tile fetch of run r14 the
router's own extraction gave 58.7 pF of wire capacitance over its 26,354
nets, sign-off's 54.2 pF (8% less), and the resistances agree within 2%.
The flow therefore reads setup pessimistically on paths with long wires,
which the tile fetch's output ports show. Timed in the flow with sign-off's
parasitics, the path to ``link1_data[27]`` gains 4.2 ps; the rest of the
gap is the choice of reference register.

The flow therefore aims past the sign-off targets by the measured
differences. The ECO stage's timing step repairs setup on the extracted
wires to 15 ps (10 ps aimed at sign-off, plus 2.6 ps, rounded up), and
every hold repair aims at 10 ps (3 ps aimed at sign-off, plus 5.0 ps,
rounded up). The pessimistic reading of the tile fetch's outputs needs no
allowance.

With the constraints read again on the extracted wires, the flow and
sign-off agree more closely. On the layouts of runs r21 and r29 (the release
build) they read:

.. list-table::
   :header-rows: 1

   * - level
     - setup, flow / sign-off, r21
     - hold, flow / sign-off, r21
     - setup, flow / sign-off, r29
     - hold, flow / sign-off, r29
     - run r14, setup and hold, sign-off less flow
   * - lane
     - +9.2 / +13.6 ps
     - +10.2 / +9.3 ps
     - +9.2 / +13.9 ps
     - +10.2 / +9.3 ps
     - -2.6 ps, -1.8 ps
   * - tile fetch
     - +10.8 / +20.6 ps
     - +9.9 / +9.7 ps
     - +10.8 / +20.6 ps
     - +10.1 / +9.7 ps
     - +8.2 ps, -5.0 ps
   * - top
     - +51.9 / +49.9 ps
     - +10.6 / +8.6 ps
     - +52.9 / +51.6 ps
     - +10.2 / +10.0 ps
     - not compared

Hold now reads within 1 ps at the partitions and 2 ps at the top, and setup
is read pessimistically by the flow's extraction at the partitions. The
margins were kept, which leaves sign-off at least +13.6 ps of setup and
+9.3 ps of hold at the partitions.

ECO stage
---------

The route stage repairs on global routes, and detailed routing moves the
figures by some picoseconds. The ECO stage therefore reads the routed layout
on its extracted wires and repairs it as the route stage does, in at most
``ECO_TIMING_PASSES`` passes while the setup or hold margin or a slew or
load limit is missed. A layout that meets them all after routing is passed
on as it is. A pass routes again only the nets that it changed: the nets of
new, resized and moved cells and every net whose pins changed lose their
wires, their global routes are updated, and the detailed router redraws them
on the wires that are left. Where that leaves router faults, every wire is
drawn anew from a new global route with the route stage's spreading rounds.
A pass's layout is kept only if it is better than the best so far.

After the timing passes, SLVT cells go to LVT where their slack allows
(``RECOVER_STEPS``). An LVT cell has the same outline and pins as its SLVT
twin, so no wire changes. A cell is tried only if the worst path through it
keeps twice the setup margin, and cells are tried from the most slack down
in batches of 100. A batch is kept if the worst setup and hold over SS and
FF stay at their margins, or where they stood if that was lower, no slew or
load limit is newly missed and every swapped cell keeps the setup margin.
A batch that fails is halved until single cells are left. The SLVT share
and the leakage at TT are reported before and after.

.. list-table:: ECO stage on the routed layouts of run r32 (run r37)
   :header-rows: 1

   * - level
     - after routing, setup / hold
     - after the timing pass
     - nets routed again
     - SLVT share, before / after
     - leakage of the cells at TT, before / after
     - after recovery, setup / hold
   * - lane
     - +7.9 / +8.5 ps
     - +12.8 / +10.2 ps
     - 11
     - 11.8% / 3.2%
     - 24.3 / 14.2 uW
     - +12.8 / +10.2 ps
   * - tile fetch
     - -3.9 / +4.5 ps
     - +5.3 / +10.1 ps
     - 228
     - 15.8% / 5.3%
     - 45.0 / 22.4 uW
     - +5.3 / +10.1 ps
   * - top
     - +26.9 / +8.3 ps
     - +26.9 / +10.9 ps
     - 18
     - 8.4% / 1.6%
     - 43.7 / 14.1 uW
     - +15.2 / +10.9 ps

Smaller drive strengths are a second step of the same loop, which the flow
leaves out. On the lane they saved a further 0.08 uW, and the reroute of
their nets left 4 router faults at a memory pin and hold at +9.5 ps.

The ECO stage reads its layouts without fill. With fill the tile fetch of
run r37 read +0.1 ps of setup and +7.8 ps of hold in the final stage, since
the constraints then pick another reference register for the port budgets,
with less clock path in common with the link registers. Sign-off read the
same layout at +5.9 ps and +9.6 ps.

Clock tree
----------

The clock tree of the whole block is planned with these figures at the slow
corner.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - insertion delay, port to register
     - 650 ps at most
   * - clock pins of the partitions at the top
     - within 15 ps of each other
   * - skew between any two registers of the hierarchy
     - 120 ps
   * - port registers from the mean arrival of their level
     - 34 ps (5% of the period)
   * - mean arrivals of two levels, from each other (*s*)
     - 52 ps

Sign-off holds each register on a port path to within 34 ps of the mean
clock arrival of its own level. Two port registers at either end of a path
between levels can therefore take 68 ps of the 120 ps, and the remaining
52 ps is the distance allowed between the mean arrivals of two levels.

Reference of the port budgets
-----------------------------

Every input and output delay is counted from the mean clock arrival at the
registers of the level, not from the clock pin. The SDC takes this reference
from ``at_mean_arrival``, which gives ``-clock`` alone before clock tree
synthesis and adds the register nearest the mean as ``-reference_pin``
afterwards. Measured from the ``clk`` pin, an exposure beat would have to
reach its port by 680 - 20 - 270 = 390 ps, while the tree alone may take
650 ps to reach the launching register. Counted from the mean arrival, the
same beat has 390 ps after the register clock.

The hub's clock is assumed to arrive at the hub's boundary registers together
with the mean register arrival of the top. The hub must be told that arrival
window at each corner, which is an integration requirement. The window below
spans the ``clk`` arrivals at the top's registers behind the source and
exposure stream ports, from the clock report of the release build, run r29.

.. list-table:: ``clk`` arrival at the top's stream port registers, run r29
   :header-rows: 1

   * - corner
     - arrival window
   * - SS
     - 342.6 to 349.5 ps
   * - TT
     - 261.5 to 266.0 ps
   * - FF
     - 215.8 to 220.4 ps

Top-level ports
---------------

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
4 fF. The maximum delay is the external share of the cycle, and the minimum
delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - modes
   * - ``src_tdata``, ``src_tvalid``, ``src_tlast``, ``src_tuser``
     - ``clk``
     - 300 ps
     -
     - both
   * - ``src_tready``
     - ``clk``
     -
     - 300 ps
     - both
   * - ``exp_data``, ``exp_valid``, ``exp_last``
     - ``clk``
     -
     - 270 ps
     - both
   * - ``exp_ready``
     - ``clk``
     - 270 ps
     -
     - both
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - ``hclk``
     - 1.0 ns
     -
     - both
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     -
     - 1.0 ns
     - both
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - ``clk``
     - 2.0 ns
     - 2.0 ns
     - shift
   * - ``scan_in[24]``, ``scan_out[24]``
     - ``hclk``
     - 2.0 ns
     - 2.0 ns
     - shift
   * - ``rst_n``, ``hresetn``
     - none
     - bounded to 680 ps
     -
     - both

Chains 0 to 15 pass through the lanes (four each, lane 0 first) and chains 16
to 19 through the tile fetch. Chains 20 to 23 hold the top's own ``clk``
registers and chain 24 its ``hclk`` registers. ``test_mode`` and
``scan_en`` are held by case analysis and carry no delay.

Partition ports
---------------

A path between two partitions, or between a partition and the top's
registers, runs from one register through the top's wiring to another
register. Its cycle is split into three parts: the inside of the sending
level, the top's wiring and the inside of the receiving level. Each partition
sees its share as input and output delays, counted from its own mean clock
arrival. One set serves every port of the four lanes and of the tile fetch,
so the lane's budgets hold for each of its four instances, whatever the top's
route to it.

.. list-table:: Port budgets, ps from the partition's mean ``clk`` arrival
   :header-rows: 1

   * - partition
     - port group
     - dir.
     - far end
     - max delay, func
     - max delay, shift
     - min delay, both modes
   * - lane
     - ``link_data``, ``link_valid``, ``link_kind``
     - in
     - tile fetch, link K
     - 430
     - 430
     - -10
   * - lane
     - ``link_credit``
     - out
     - tile fetch, ``linkK_credit``
     - 460
     - 460
     - -30
   * - lane
     - ``err_in_data``, ``err_in_valid``
     - in
     - lane k - 1, and the error row for lane 0
     - 430
     - 430
     - -10
   * - lane
     - ``err_out_data``, ``err_out_valid``
     - out
     - lane k + 1, and the error row for lane 3
     - 460
     - 460
     - -30
   * - lane
     - ``flow_advance``, ``flow_start``, ``rst_n``
     - in
     - the top's flow control and reset stage
     - 430
     - 430
     - -10
   * - lane
     - ``flow_ready``, ``pix_data``
     - out
     - the top's flow control and deskew
     - 460
     - 460
     - -30
   * - lane
     - ``scan_in``, ``scan_out``
     - in, out
     - the block's scan ports
     - not timed
     - 430, 460
     - -10, -30
   * - tile fetch
     - ``linkK_data``, ``linkK_valid``, ``linkK_kind``, K = 0 to 3
     - out
     - lane K
     - 460
     - 460
     - -30
   * - tile fetch
     - ``linkK_credit``
     - in
     - lane K
     - 430
     - 430
     - -10
   * - tile fetch
     - ``src_data``, ``src_valid``, ``src_last``, ``src_first``
     - in
     - the top's ingress
     - 430
     - 430
     - -10
   * - tile fetch
     - ``src_ready``
     - out
     - the top's ingress
     - 460
     - 460
     - -30
   * - tile fetch
     - ``cfg_*``, ``rst_n``
     - in
     - the top's control and reset stage
     - 430
     - 430
     - -10
   * - tile fetch
     - ``sts_*``
     - out
     - the top's control
     - 460
     - 460
     - -30
   * - tile fetch
     - ``scan_in``, ``scan_out``
     - in, out
     - the block's scan ports
     - not timed
     - 430, 460
     - -10, -30

The functional constraints cut the paths from ``scan_in`` and to
``scan_out``, so the scan ports are timed in the shift mode alone.

Inputs are driven by ``BUFx4_ASAP7_75t_R``, which stands for the top's
repeaters and is the slower flavour. Outputs carry 10 fF, about 50 um of M6
and the input of the first repeater. The top must therefore place a repeater
within 50 um of every partition output whose wire is longer than that.

Setup. Let *X* and *Y* be the maximum input and output delays, *T* = 680 ps
and *u* = 20 ps. The sending level puts its data on the port by *T* - *u* -
*Y* = 200 ps after its mean clock. The receiving level meets setup for data
that reaches its port *X* after its own mean clock, which leaves it *T* -
*u* - *X* = 230 ps. Where the receiving level's mean clock lies *s* earlier
than the sending level's, the wiring at the top may take::

    w <= X + Y - (T - u) - s = 230 - s

Every output has *Y* = 460 ps, the row links included, so the tile fetch
puts its link words on its ports by 200 ps after its mean clock.

The budgets were set with *s* = 32 ps, the most that hold allows (see Hold
below), which gives 198 ps. On the built tree *s* is measured. The allowance
takes each level's mean clock as one time and leaves out the OCV on the
H-tree's branches that the two levels do not share, about 6 ps at SS for
5% of the roughly 60 ps from the root to each tap. That share is left to
the flat timing over both levels, which times every port path with both
branches derated, and passes only where the wiring leaves room for it. The port
budget check's flat timing of run r56's layouts gives these mean arrivals at
SS and FF, each midway between the early and the late arrival with 5% OCV,
with run r53's (release 1.1.1's layouts) in parentheses. The feed's
repeaters at the top (release 1.1.2) make every arrival about 30 ps later
at SS. Runs r49 and r32 measured releases 1.1 and 1.0.1 the same way (at
SS: top 357.3 and 330.6 ps, lanes 339.3 to 342.8 ps, tile fetch 357.6 and
336.9 ps).

.. list-table:: Mean ``clk`` arrival at the registers in the flat timing, run r56 (run r53)
   :header-rows: 1

   * - registers
     - SS
     - FF
   * - top
     - 379.1 ps (347.2)
     - 230.2 ps (212.8)
   * - ``u_lane_0``, ``u_lane_1``
     - 374.0, 373.9 ps (343.8, 343.6)
     - 224.2, 224.1 ps (208.1, 207.9)
   * - ``u_lane_2``, ``u_lane_3``
     - 373.5, 373.3 ps (342.5, 341.9)
     - 223.8, 223.6 ps (207.1, 206.5)
   * - ``u_tile_fetch``
     - 391.0 ps (362.8)
     - 236.1 ps (221.5)

The top's wiring below is taken from the output port buffer of the sending
partition to the input port buffer of the receiving one. It includes the
top's repeaters and the few microns of partition wire at each pin. *s* is
the sender's mean arrival less the receiver's. In run r32 the tile fetch's
link outputs had a maximum delay of 490 ps, as in releases 1.0.1 and 1.1's
first build, and the row links were allowed 30 ps more.

.. list-table:: Top's wiring between partitions at SS, run r56 (run r53; run r32)
   :header-rows: 1

   * - path
     - *s*
     - allowed
     - measured
   * - tile fetch to lane 0, link
     - 17.0 ps (19.0; -5.5)
     - 213.0 ps (211.0; 265.5)
     - 209.9 ps (195.7; 265.1)
   * - tile fetch to lane 1, link
     - 17.1 ps (19.2; -5.4)
     - 212.9 ps (210.8; 265.4)
     - 156.6 ps (141.2; 238.6)
   * - tile fetch to lane 2, link
     - 17.5 ps (20.3; -5.9)
     - 212.5 ps (209.7; 265.9)
     - 10.2 ps (10.8; 235.6)
   * - tile fetch to lane 3, link
     - 17.7 ps (20.9; -5.7)
     - 212.3 ps (209.1; 265.7)
     - 152.5 ps (175.0; 97.5)
   * - lane 0 to tile fetch, credit
     - -17.0 ps (-19.0; 5.5)
     - 247.0 ps (249.0; 224.5)
     - 156.8 ps (165.5; 215.1)
   * - lane 1 to tile fetch, credit
     - -17.1 ps (-19.2; 5.4)
     - 247.1 ps (249.2; 224.6)
     - 60.8 ps (91.9; 172.5)
   * - lane 2 to tile fetch, credit
     - -17.5 ps (-20.3; 5.9)
     - 247.5 ps (250.3; 224.1)
     - 5.1 ps (4.8; 111.1)
   * - lane 3 to tile fetch, credit
     - -17.7 ps (-20.9; 5.7)
     - 247.7 ps (250.9; 224.3)
     - 120.7 ps (145.2; 118.2)
   * - lane k to lane k + 1, residuals
     - 0.1 to 0.4 ps (r53: 0.2 to 1.1; r32: -0.5 to 0.2)
     - 229.6 to 229.9 ps (r53: 229.0 to 229.8; r32: 229.8 to 230.5)
     - 1.1 ps (r53: 1.1; r32: 1.0)

The links rise from the tile fetch's north edge, lane 2's under its lane and
lane 0's farthest from it, so their top routes differ from lane to lane (see
"Mattole-GRS floorplan", "Top"). Every link and credit fits its share in run
r56. Lane 0's link wiring is the closest, 3.1 ps inside (15.3 ps in run
r53, 7.0 ps in run r49); why its wiring grew by 14.2 ps over run r53 was
not traced. In run r32, with the link pins on the east edge, it was 0.4 ps
inside the 30 ps larger share of the 490 ps budget. The tile fetch puts its
link words on its ports 139.2 to 151.2 ps after its mean clock, the latest
on lane 0's link, 48.8 ps inside its 200 ps at the least.

The top's own registers on paths to and from the partitions are timed
directly against the partitions' views, so they need no budget of their
own. Their part is held to the partitions' budgets at the partition pins.

.. list-table:: Top's part on paths to and from its registers at SS, functional mode, run r56 (run r53)
   :header-rows: 1

   * - port group
     - worst figure
     - limit
   * - lane inputs (``flow_advance``, ``flow_start``, ``rst_n``, lane 0's
       ``err_in_*``)
     - data at the pin 407.7 ps after the lane's mean (lane 3,
       ``flow_advance``; 356.8 ps, lane 2's ``flow_start``)
     - 430 ps
   * - tile fetch inputs (``src_*``, ``cfg_*``, ``rst_n``)
     - 249.5 ps after the tile fetch's mean (``src_*``; 254.9 ps)
     - 430 ps
   * - lane outputs (``flow_ready``, ``pix_data``, lane 3's ``err_out_*``)
     - data needed at the pin 287.1 ps after the lane's mean (lane 3,
       ``err_out_*``; 286.4 ps, lane 0's ``pix_data``)
     - at least 200 ps
   * - tile fetch outputs (``src_ready``, ``sts_*``)
     - 208.5 ps after the tile fetch's mean (``src_ready``; 210.3 ps)
     - at least 200 ps

The figures are the port budget check's arrival at an input pin and the
time that the far register needs an output at its pin, each from the
partition instance's mean clock.

Hold. The sending level keeps the old value on its port until 30 ps after its
mean clock, and the 8 ps hold uncertainty comes off that. The receiving level
tolerates a change from 10 ps before its own mean clock. A change therefore
cannot be captured in the wrong cycle while the receiving level's mean clock
lies at most 30 + 10 - 8 = 32 ps after the sending level's, even where the
top's wire adds no delay. This counts the 8 ps once more than it need be,
since each level's own check already holds its share of it, so the true
limit lies near 48 ps. The 32 ps figure is kept as a margin, and the setup
budgets were set from it. This matters for the residual hand-off from lane
*k* to lane *k* + 1, which is about 25 um long and joins two partitions on
different taps of the tree. In run r29 the receiving level's mean clock lies
at most 20.5 ps after the sending level's at SS (tile fetch to lanes) and
9.8 ps at FF, and the lanes' means lie within 1.3 ps of each other (run r21:
18.1 ps, 8.6 ps and 1.6 ps).

A first split gave each side 30 ps of the hold margin and inputs 470 ps, to
cover the whole 52 ps of skew that the hierarchy's 120 ps allows between two
levels. After routing, the partitions' input registers then needed hold
buffers of about 70 ps at the fast corner, which left no setup margin at the
slow corner (lane inputs 1.4 ps, tile fetch source inputs -52 ps after hold
repair). The receiving share was therefore cut to 10 ps, which the measured
tree allows, and the input budget to 430 ps.

Scan shift. The shift mode keeps the same delays on a 5 ns period. The
maximum delays then leave each side 4,520 ps or 4,550 ps and no longer split
the cycle, and only the minimum delays bind. The clock tree is the same in
both modes, so every port has the same hold figures as in the functional
mode. Setup in shift is covered by the flat timing, whose least slack on a
path between partitions is 4,402 ps at SS in run r23.

The inside budgets of 230 ps and 200 ps leave room for a clock-to-output
delay of about 100 ps at the slow corner, the port buffer, the register's
offset from the mean and the hold buffers, which take about twice their
fast-corner delay at the slow corner.

The budgets hold only while every port is registered on both sides. This
includes the partitions' ``rst_n``, which must pass a register inside the
partition before it fans out to the datapath.

Port budget check
~~~~~~~~~~~~~~~~~

``checks/port_budgets.tcl`` loads the flat design as the flat timing check
does, for one mode and corner, and times every port group of every partition
instance. For each group it reads the arrival at the partition's port buffer
and the latest and earliest arrival that the far register allows, and judges
both sides against the budgets of the sign-off configurations. A late time is
taken from the late mean of the instance's register clock arrivals and an
early time from the early mean, which leaves out the derate on the part of
the tree that the registers share, as each partition's own timing does with
its reference register. Run r23 found every lane instance and the tile fetch
within the budgets on run r21's layouts, with at least 44.3 ps to spare for
setup and 48.6 ps for hold at SS, and 9.9 ps for hold at FF. On the release
build (run r29) the least spare is 49.1 ps for setup and 47.7 ps for hold at
SS, and 9.4 ps for hold at FF, in both modes. On run r49's layouts, with one
output budget for every port, the partitions' sides keep at least 39.6 ps for
setup at SS and 12.3 ps for hold at FF, and the far registers 3.4 ps at SS
(``src_ready``) and 25.7 ps at FF. On run r53's layouts (release 1.1.1, the
same partitions with the top laid out again) the sides keep 38.7 ps at SS and
13.0 ps at FF, and the far registers 10.3 ps at SS (``src_ready``) and
33.5 ps at FF. On run r56's (release 1.1.2, the top laid out again from its
clock tree on) the sides keep 38.7 ps at SS and 12.8 ps at FF, and the far
registers 8.5 ps at SS (``src_ready``) and 36.1 ps at FF.

Exceptions
----------

The constraints hold no multicycle path and no false path within one clock.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - case analysis on ``test_mode`` and ``scan_en``
     - both
     - selects the mode
   * - ``set_max_delay -ignore_clock_latency`` of 680 ps from ``rst_n`` and
       ``hresetn``, and ``set_false_path -hold`` from them
     - both
     - both resets are asynchronous and reach only the clear pins of their
       reset synchronizers
   * - ``set_max_delay -ignore_clock_latency`` of 2 ns from ``clk`` to
       ``hclk`` and of 680 ps from ``hclk`` to ``clk``, and
       ``set_false_path -hold`` both ways
     - both
     - every crossing ends in a synchronizer or carries data held by a
       request and acknowledge handshake, so one period of the receiving
       clock bounds it and the handshake covers hold
   * - ``set_false_path`` from ``scan_in`` and to ``scan_out``
     - func
     - with ``scan_en`` low no chain selects its scan input, and the scan
       outputs are not used
   * - 10% derate on ``fakeram_256x128``, ``fakeram_256x64`` and
       ``fakeregfile_128x64``
     - both
     - the macros have a typical view only

The crossing bounds are the functional ones in the shift mode too.

Clock crossings
---------------

Every crossing starts at one of these registers or ports. The sign-off
configuration of the top lists each with its scheme, and the crossing check
confirms the structure in the netlist.

.. list-table::
   :header-rows: 1

   * - from
     - into
     - scheme
   * - ``rst_n``, ``hresetn``
     - ``u_core_reset_sync``, ``u_bus_reset_sync``
     - reset synchronizer
   * - ``core_chain_n`` (``clk``), ``bus_stage_n`` (``hclk``)
     - ``u_core_ready_sync``, ``u_bus_ready_sync``
     - synchronizer
   * - ``u_registers.command_request``, ``u_registers.status_acknowledge``
     - ``u_control.u_request_sync``, ``u_control.u_status_acknowledge_sync``
     - synchronizer
   * - ``u_control.command_acknowledge``, ``u_control.status_request``
     - ``u_registers.u_acknowledge_sync``, ``u_registers.u_status_request_sync``
     - synchronizer
   * - ``u_registers.command_*`` fields (``hclk``)
     - ``u_control``
     - held data, taken after the synchronized request
   * - ``u_control.response_*``, ``u_control.status_word`` (``clk``)
     - ``u_registers``
     - held data, taken after the synchronized acknowledge or status request
   * - ``scan_in[19:0]``
     - scan inputs of the partitions
     - none in func, because ``scan_en`` keeps them unselected
