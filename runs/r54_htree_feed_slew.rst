r54 to r56: clock-path slew at the H-tree's root, repeaters on the feed
=======================================================================

Runs r54 to r56 take release 1.1.1's layout, measure the slew at the
H-tree root's input with the sign-off's parasitics and the own check, put
repeaters on the feed from the ``clk`` pin and sign off the result. Run r56
is release 1.1.2's build.

Run r54: release 1.1.1's layout
-------------------------------

``make layouts`` at commit 7e01b7b in ``/work/main`` with an empty build
folder and a clean work tree. The three GDS digests (``make
layout-digests``) are run r53's::

    ed657e08a76f821728adde5114022cef16cd158d9c8b48c238797f71d2ad4b74  build/grs_lane/final.gds  2881524 records
    86255b09295e17b364786a9a630dbdea7b4fb91185581cd775c418cd2653a87a  build/grs_tile_fetch/final.gds  4981041 records
    5244d62baff63cfeeaab9cba5b842953566cdc031a8aa95c3b27a03173bc322a  build/grs_top/final.gds  12687326 records

``signoff run signoff/grs_top.toml --only electrical,parasitics -v``:
PASS, with ``htree_root/A`` the worst pin of every slew item, 0.1194 ns at
SS, 0.1161 ns at TT and 0.1158 ns at FF in both modes, each against
0.32 ns, Liberty's limit. The constraints limit clock paths to 80 ps
(``set_max_transition -clock_path 80``), and ``htree_root/A`` is on the
clock path. The excerpt is ``runs/signoff/r54/grs_top_clock_slew.txt``.

The own clock slew check of commit 7e01b7b passed the same layout with
70.1 ps at SS (the worst pin ``u_ingress.skid_data[40]``'s clock; the
root's input 69.8 ps), 60.1 ps at TT and 55.7 ps at FF. The two read
different parasitics for the feed ``htree_feed``, one wire of 215 um as
routed, on M7 north from the pin's buffer at (225.9, 2.7) um to the channel
below the lanes and on M6 west to the root at (154.1, 138.0) um, under the
tree's non-default rule (0.16 um on M6 and M7, five times the least
width). The GDS draws it 0.16 um wide.

.. list-table:: The feed's parasitics, run r54
   :header-rows: 1

   * - extraction
     - resistance
     - capacitance
     - slew at ``htree_root/A``, SS
   * - the flow's (the router's extractor, ``final.spef``)
     - 799 ohm
     - 44.1 fF
     - 69.8 ps
   * - the open extractor's (OpenROAD, ``checks/extract_wires.tcl``)
     - 2,946 ohm
     - 27.2 fF
     - 119.4 ps
   * - the sign-off's parasitics group (SS)
     - 2,946 ohm
     - 27.2 fF
     - 119.4 ps (its electrical group)

At 12 ohm/um, M6's and M7's resistance at the least width in the kit's RC
settings, 215 um gives about 2,580 ohm, and the vias the rest: the open
extractor and the sign-off's parasitics read the wire at the least width.
With the driver's 48.8 ps the wire adds about 109 ps to the slew at the
root's input.

The own check at commit abdec01 reads each layout with both extractions,
one session each. On run r54's top every ``open`` item failed and every
``flow`` item passed:

.. list-table:: Own clock slew check on run r54's top, commit abdec01
   :header-rows: 1

   * - item
     - func
     - shift
   * - SS, open
     - FAIL 119.4 ps at ``htree_root/A``
     - FAIL 119.4 ps
   * - TT, open
     - FAIL 116.1 ps
     - FAIL 116.1 ps
   * - FF, open
     - FAIL 115.8 ps
     - FAIL 115.8 ps
   * - SS, TT, FF, flow
     - PASS 70.1, 60.1, 55.7 ps
     - PASS, the same

The only pin over the limit is ``htree_root/A``. With the open extraction
the next clock pins of the top read 68.0 ps at SS (``u_ingress`` skid
registers). The partitions of the same build pass both ways: the lane at
most 59.8 ps (flow) and 58.4 ps (open) at SS, the tile fetch 64.5 and
65.0 ps.

Run r55: the feed repeated, the top alone
-----------------------------------------

Commit 02ab309 cuts the feed into wires of at most 80 um
(``FEED_SEGMENT`` in ``flow/htree.py``): the path of 207.1 um (135.3 um
north, 71.8 um west) takes two repeaters of the tree's ``BUFx16f``,
``htree_repeat_0`` at (225.9, 71.8) um and ``htree_repeat_1`` at
(223.1, 138.0) um. ``make LEVEL=grs_top all`` in run r54's build redid the
top from its clock tree stage on; the partitions stayed.

* Flow: setup +14.9 ps, hold +10.0 ps; global route overflow 3 tracks
  first and 10 after repair (run r53: 11 and 15); detailed routing and the
  ECO stage ended with 0 faults.
* Slew at SS with the open extraction: the repeaters' inputs 21.6 and
  27.8 ps, the root's input 26.8 ps (22.8 ps at FF).
* ``signoff run signoff/grs_top.toml --only electrical,slack,clocks``:
  electrical and slack PASS; the run printed no line for the clocks group. Setup +9.8 ps at SS (``u_tile_fetch/src_ready`` to
  ``u_ingress.src_data[244]``), hold +8.7 ps at FF.

Run r56: sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record`` at commit abdec01 in a fresh clone
with an empty build folder. The layouts were built to GDS first; the GDS
digests of the partitions are run r50's and r53's, and the top's equals run
r55's::

    be74e5a9b19527cc7054febd29b1e7523d0216227136e724bd462c838dbceb35  build/grs_top/final.gds  12676742 records

::

    SIGNOFF PASS grs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grs_tile_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gating-equivalence PASS
    checks PASS
    equivalence PASS

.. list-table:: Sign-off figures of the top, run r56 (run r53)
   :header-rows: 1

   * - figure
     - run r56
     - run r53
   * - setup
     - +9.8 ps
     - +14.4 ps
   * - hold
     - +8.7 ps
     - +9.3 ps
   * - power
     - 194.95 mW
     - 194.98 mW
   * - IR drop, worse rail
     - 0.67%
     - 0.68%
   * - cell area
     - 4,916.6 um2
     - 4,907.6 um2
   * - wire length
     - 233,472 um
     - 236,999 um

The partitions' figures equal run r50's and r53's. The sign-off's slew
items at the top now name a memory output as the pin nearest its limit
(``u_error_row.g_bank[1]``'s ``rd_out[8]``, 8.1 ps of 227 ps).

Own checks, 142 items, all PASS (121 before the second extraction: the
clock slew check has 36 items, and the extraction 3):

* clock-path slew at SS: the top 69.5 ps (flow) and 67.9 ps (open), the
  lane 59.8 and 58.4 ps, the tile fetch 64.5 and 65.0 ps; the full list is
  ``runs/signoff/r56/checks_clock_slew.txt``;
* flat timing: setup +10.3 ps at SS, hold +23.7 ps at SS and +10.0 ps at FF
  in both modes (run r53: +10.3, +23.7, +10.2 ps);
* port budgets: sides 38.7 ps at SS and 12.8 ps at FF, far registers 8.5 ps
  at SS (``src_ready``) and 36.1 ps at FF (run r53: 38.7, 13.0, 10.3 and
  33.5 ps); lane 0's link wiring 209.9 ps of 213.0 ps (195.7 of 211.0);
* clock tree, flat: tap spread 6.4 ps, skew 57.8 ps, insertion 449.3 ps
  (8.7, 61.1, 419.1 ps); the flow's report: tap spread 3.1, 2.7 and 2.4 ps
  at SS, TT and FF, hub window 378.1 to 386.7 ps at SS;
* hold buffers 1.29%, 5.24% and 3.71% of cell area (3.47% at the top);
* SLVT 3.0%, 6.4% and 1.6%.

The links at the top (``flow/link_report.py``): 431 repeaters and
18,767 um (459 and 18,114 um). Lane 0's links are 118.5 to 138.3 um long
(116.4 to 131.7 um).

Every clock arrival at the top is about 30 ps later at SS than in run r53:
the two repeaters add their delay before the root, and the tree's branches
and the top's register tree are unchanged in kind. Insertion stays within
650 ps. The hub window of the integration notes moves with it.

``make power-report`` on the same build: the top's own cells and error row
take 37.63 mW (37.66), of which register clock pins 12.02, tree 4.62,
memories' fixed power 16.00 and link repeaters 0.14 mW.

``make handoff`` and ``make handoff-check`` on the same build: 21 of 21
steps pass.

CI
--

``.ci/run`` on a fresh clone of commit abdec01 with an empty ``HOME``,
beside the sign-off run: 19 passed, 0 failed, in 1,216 s (20.3 minutes).
Again on a fresh clone of commit 48398dc, which adds only documents,
records and the sign-off record, with the machine otherwise idle: 19
passed, 0 failed, in 1,177 s (19.6 minutes).
A first attempt in another clone was started with an emptied environment
and failed at synthesis, which could not find the kit (``FLOW_HOME``
unset); its sign-off runs, still running, then wrote into a second clone
at the same path, whose three function steps failed on a foreign report
folder. Both attempts were stopped and are not counted.

Release bars
------------

``make release`` on run r56's layouts, one level at a time::

    SIGNOFF PASS grs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grs_tile_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 16, 16 and 18 figures with ``runs/signoff.csv``
and found them equal. The output is in ``runs/signoff/r56_release/``.

What failed or was not done
---------------------------

* The top's global route still overflows after repair (10 tracks); the
  tile fetch's by 2. Detailed routing starts on it, as in release 1.1.
* Lane 0's link wiring keeps 3.1 ps of its share and ``src_ready`` 8.5 ps,
  against 15.3 and 10.3 ps in run r53. Both pass; the cause was not traced.
* The flow's clock tree, repair and ECO stages still read the H-tree's
  wires with the flow's extraction. Only the own clock slew check reads the
  open extraction.
* The sign-off command here (1.6d) gives Liberty's limit for its slew
  items, so the clock-path limit is held by the own check alone.
