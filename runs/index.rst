Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the constraints' uncertainty unless the
record says otherwise. The commit is the one whose files made the run. The
records beside this file give causes and fixes, and tools/ keeps the log
excerpts.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - 2887ff8
     - grs_lane
     - synthesis
     - see record
     -
     -
     -
     -
     - 3,309
   * - r01
     - 2887ff8
     - grs_tile_fetch
     - synthesis
     - see record
     -
     -
     -
     -
     - 2,934
   * - r01
     - 2887ff8
     - grs_top
     - synthesis
     - see record
     -
     -
     -
     -
     - 3,060
   * - r02
     - 2887ff8
     - grs_lane
     - placement
     - +25.5
     - 0
     - not repaired
     - not routed
     - not routed
     - 3,718
   * - r02
     - 2887ff8
     - grs_tile_fetch
     - placement
     - -73.4
     - -27,604
     - not repaired
     - not routed
     - not routed
     - 3,508
   * - r02
     - 2887ff8
     - grs_top
     - placement
     - +74.5
     - 0
     - not repaired
     - not routed
     - not routed
     - see record
   * - r03
     - e4b8362
     - grs_tile_fetch
     - placement
     - +27.0
     - 0
     - not repaired
     - not routed
     - not routed
     - see record
   * - r06
     - f8db362
     - grs_lane
     - GDS
     - +3.1
     - 0
     - -19.1 (FF)
     - 3
     - 2
     - see record
   * - r06
     - f8db362
     - grs_tile_fetch
     - GDS
     - -52.0
     - -10,901
     - -18.0 (FF)
     - 68
     - 5
     - see record
   * - r06
     - f8db362
     - grs_top
     - GDS
     - +11.4
     - 0
     - +9.4 (FF)
     - 0
     - 1
     - see record
   * - r07
     - cbf0ea5
     - grs_lane
     - GDS, full sign-off
     - +10.9
     - 0
     - +7.9
     - 5
     - 1
     - 3,204
   * - r07
     - cbf0ea5
     - grs_tile_fetch
     - GDS
     - -110.3
     - -110.4
     - -10.9
     - 232
     - 89
     - see record
   * - r08
     - 2fb284a
     - grs_lane
     - GDS, full sign-off
     - +15.8 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 5
     - 0
     - 3,204
   * - r09
     - 4bf333e
     - grs_lane
     - GDS, SIGNOFF PASS
     - +17.1 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 2
     - 0
     - 3,205
   * - r09
     - 4bf333e
     - grs_tile_fetch
     - GDS, sign-off run
     - -10.6 (sign-off), -28.8 (flow)
     - -12.5 (sign-off)
     - +9.0
     - see record
     - 35
     - see record
   * - r09
     - 4bf333e
     - grs_top
     - GDS, sign-off run
     - +42.3 (sign-off)
     - 0
     - -53.3 (shift, sign-off)
     - 0
     - 0
     - 4,838
   * - r10
     - 4bf333e variant
     - grs_tile_fetch
     - GDS
     - -26.3
     - see record
     - +9.0
     - see record
     - 27
     - see record
   * - r13
     - f572a61 with the changes of ae99702 and 038d2b1
     - grs_tile_fetch
     - GDS, timing, routing and LVS groups of the sign-off run
     - +9.1 (sign-off), +12.7 (flow)
     - 0
     - +9.4
     - 85 first, see record
     - 0
     - see record
   * - r13
     - f572a61 with the changes of ae99702 and 038d2b1
     - grs_lane
     - GDS
     - +10.1
     - 0
     - +9.7
     - 0
     - 0
     - see record
   * - r13
     - f572a61 with the changes of ae99702
     - grs_top
     - GDS, timing and electrical groups of the sign-off run
     - +12.4 (sign-off)
     - 0
     - +10.9 (both modes, sign-off)
     - see record
     - 0
     - see record
   * - r14
     - ed33d77
     - grs_lane
     - GDS, SIGNOFF PASS
     - +0.9 (sign-off), +3.5 (flow)
     - 0
     - +5.9 (sign-off)
     - 1
     - 0
     - 3,220
   * - r14
     - ed33d77
     - grs_tile_fetch
     - GDS, sign-off run
     - +12.5 (sign-off), +4.3 (flow)
     - 0
     - -0.1 (sign-off)
     - 77
     - 0
     - 3,530
   * - r14
     - ed33d77
     - grs_top
     - GDS, sign-off run
     - +41.1 (sign-off), +44.4 (flow)
     - 0
     - +9.8 (sign-off, both modes)
     - 4
     - 0
     - 5,007
   * - r15
     - ed33d77 databases, with the hand-off files
     - grs_lane
     - hand-off views, read back
     - -0.3 (hand-off SDC)
     - -0.3
     - +7.7
     - as r14
     - as r14
     - as r14
   * - r15
     - ed33d77 databases, with the hand-off files
     - grs_tile_fetch
     - hand-off views, read back
     - -5.5 (hand-off SDC)
     - -7.5
     - +2.7
     - as r14
     - as r14
     - as r14
   * - r15
     - ed33d77 databases, with the hand-off files
     - grs_top
     - hand-off views, read back
     - +44.3 (hand-off SDC)
     - 0
     - +11.2
     - as r14
     - as r14
     - as r14
   * - r16
     - 0dbdee8
     - grs_top
     - RTL bench at U = 3 and U = 12, 38 of 42 runs pass
     -
     -
     -
     -
     -
     -
   * - r18
     - 3f0ec8d
     - all three
     - mutants group alone, 11 survivors, all argued equivalent at the top
     -
     -
     -
     -
     -
     -
   * - r17
     - a30cd39, 801e11c and 8945e18
     - grs_lane, grs_tile_fetch
     - two builds each, compared by stage
     - +9.2 and +10.8
     - 0
     - +10.2 and +9.9
     - see record
     - 0 after the ECO stage's second round
     - not compared
   * - r20
     - b182234
     - grs_lane, grs_tile_fetch
     - bench, coverage and mutants with the partition benches, lane 29 of 30
       and 20 of 20, tile fetch unchanged
     -
     -
     -
     -
     -
     -
   * - r19
     - 2604261 (ECO and final stages of a257e46)
     - all three
     - GDS and views, slack and electrical sign-off of both partitions
     - +13.9 lane, +8.1 tile fetch (sign-off); +45.0 top (flow)
     - 0
     - +9.6, +9.7 (sign-off); +10.2 (flow)
     - see record
     - 0
     - not compared
   * - r19
     - 801e11c
     - all three
     - GDS and views
     - +9.2, +10.8, +41.2 (flow)
     - 0
     - +10.2, +10.1, +10.3 (flow)
     - see record
     - 0, 3 (tile fetch), 0
     - not compared
   * - r23
     - 8945e18 databases of run r21, with the port budget check
     - all three, flat
     - flat timing and port budgets, both modes, SS and FF
     - +30.1 (flat)
     - 0
     - +10.1 (flat, FF, both modes)
     - as r21
     - as r21
     - as r21
   * - r21
     - 8945e18
     - grs_lane
     - make signoff, fresh clone: SIGNOFF PASS
     - +13.6
     - 0
     - +9.3
     - 0
     - 0
     - 3,215
   * - r21
     - 8945e18
     - grs_tile_fetch
     - make signoff, fresh clone: SIGNOFF PASS
     - +20.6
     - 0
     - +9.7
     - 0
     - 0
     - 3,520
   * - r21
     - 8945e18
     - grs_top
     - make signoff, fresh clone: SIGNOFF PASS; own checks and equivalence pass
     - +49.9
     - 0
     - +8.6
     - 0
     - 0
     - 4,967
   * - r22
     - c2867ba
     - all three
     - CI from a fresh clone, 19 passed, 0 failed, 24.9 minutes
     - +9.2, +10.8, +59.6 (flow)
     - 0
     - +10.2, +9.9, +10.2 (flow)
     - see record
     - 0
     - not compared
   * - r24
     - 8945e18
     - all three
     - release bars on run r21's layouts: SIGNOFF PASS at every level
     - +13.6, +20.6, +49.9
     - 0
     - +9.3, +9.7, +8.6
     - 0
     - 0
     - as r21
   * - r25
     - 4e19d3a (run on 8031bb3 with its ``rtl/grs_top.sv``)
     - grs_top
     - size check: top synthesis unchanged, equivalence passes; range runs 38 of 42 pass
     -
     -
     -
     -
     -
     -
   * - r26
     - 5729a21 on run r21's databases
     - grs_top, flat
     - flat annotation now covers top nets that meet a partition: 1,235 of 1,235 present
     - +30.1 (flat, as r21)
     - 0
     - +10.1 (flat, FF, shift)
     - as r21
     - as r21
     - as r21
   * - r27
     - 03b87fe
     - all three
     - fresh clone to GDS: partitions met, the top at -50.4 ps (setup repair taken back); route stage fixed
     - +9.2, +10.8, -50.4 (flow)
     - see record
     - +10.2, +10.1, +10.3 (flow)
     - 0
     - 0
     - not compared
   * - r28
     - e884681
     - grs_lane, grs_tile_fetch
     - hold first everywhere: lane met; tile fetch 30 router faults, ECO stopped on a router error
     - +9.2 (lane, flow)
     - see record
     - +10.2 (lane, flow)
     - 0
     - 30 (tile fetch)
     - not compared
   * - r29
     - 1ea96f1 (layouts), b35cf1b (make signoff), 5c14085 (make release)
     - grs_lane
     - release build: SIGNOFF PASS and release bars
     - +13.9
     - 0
     - +9.3
     - 0
     - 0
     - 3,214.7
   * - r29
     - as above
     - grs_tile_fetch
     - release build: SIGNOFF PASS and release bars
     - +20.6
     - 0
     - +9.7
     - 0
     - 0
     - 3,519.7
   * - r29
     - as above
     - grs_top
     - release build: SIGNOFF PASS and release bars; own checks and equivalence pass
     - +51.6
     - 0
     - +10.0
     - 0
     - 0
     - 4,899.3
   * - r30
     - c2b6a6c
     - all three
     - CI from a fresh clone, 19 passed, 0 failed, 26.0 minutes
     - see record
     -
     -
     -
     -
     -
   * - r31
     - 639dd8a to d505923
     - grs_lane, grs_tile_fetch, grs_top
     - router faults traced to the M3 strap pairs; routes without time
       limits; three builds compared by stage
     - see record
     -
     -
     -
     - 0 in the router's first call
     - equal in every build
   * - r32
     - d505923
     - grs_lane
     - clean build, make signoff with the record written: SIGNOFF PASS
     - +24.1
     - 0
     - +9.7
     - 0
     - 0
     - 3,202.7
   * - r32
     - as above
     - grs_tile_fetch
     - as above: SIGNOFF PASS
     - +6.1
     - 0
     - +9.6
     - 141 gcell edges, global route
     - 0
     - 3,512.6
   * - r32
     - as above
     - grs_top
     - as above: SIGNOFF PASS
     - +26.6
     - 0
     - +10.5
     - 6 gcell edges, global route
     - 0
     - 4,924.1

   * - r33
     - d505923 (layouts), 97e0ac9 (make signoff)
     - grs_lane
     - second clean build, record compared with run r32: SIGNOFF PASS, record 16 of 16
     - +24.1
     - 0
     - +9.7
     - 0
     - 0
     - 3,202.7
   * - r33
     - as above
     - grs_tile_fetch
     - as above: SIGNOFF PASS, record 16 of 16
     - +6.1
     - 0
     - +9.6
     - 141 gcell edges, global route
     - 0
     - 3,512.6
   * - r33
     - as above
     - grs_top
     - as above: SIGNOFF PASS, record 18 of 18; layouts byte-equal to run r32's at every level
     - +26.6
     - 0
     - +10.5
     - 6 gcell edges, global route
     - 0
     - 4,924.1
   * - r34
     - 6c3aa47
     - all three
     - CI from a fresh clone, stopped after 28 minutes in the tile fetch's
       ECO stage: 11 steps passed, 0 failed, 8 not run
     - see record
     -
     -
     -
     -
     -
   * - r35
     - d505923 (layouts), 03b4eeb (power report)
     - all three
     - power analysis
     -
     -
     -
     -
     -
     -
   * - r36
     - trial branch of 94014c2, not merged
     - grs_lane
     - views; final database equal to commit 94014c2's
     - +13.5
     - 0
     - +10.1
     - 0
     - 0
     - 3,202.7
   * - r36
     - as above
     - grs_tile_fetch
     - link pins on the north edge; detailed route not ended when recorded
     - -48.1, global routes after repair
     - -95.5
     - +8.3
     - 1,458 tracks, global route after repair
     -
     -
   * - r36
     - as above
     - grs_top
     - trial against a view of the placed tile fetch: final, links 120 to
       163 um for lane 0 and 750 repeaters
     - +59.2
     - 0
     - +10.3
     - 7 tracks, global route after repair
     - 0
     - see record
   * - r37
     - 0c78683
     - grs_lane
     - ECO and final stages on run r32's routed layout: one timing pass
       rerouting 11 nets, SLVT 11.8% to 3.2%; flow's final reading
     - +12.8
     - 0
     - +10.2
     - as r32
     - 0
     - see record
   * - r37
     - as above
     - grs_tile_fetch
     - as above: 228 nets rerouted, SLVT 15.8% to 5.3%; the final reading
       picks another reference register than the ECO stage (+5.3 / +10.1)
     - +0.1
     - 0
     - +7.8
     - as r32
     - 0
     - see record
   * - r37
     - as above
     - grs_top
     - as above, outside make with run r32's partition views: 18 nets
       rerouted, SLVT 8.4% to 1.6%
     - +15.1
     - 0
     - +10.9
     - as r32
     - 0
     - see record
   * - r37
     - 0c78683
     - all three
     - CI from a fresh clone: 19 passed, 0 failed, in 21.5 minutes
     - see record
     -
     -
     -
     -
     -
   * - r38
     - 256f85d, fed433f
     - all three
     - equivalence of the clock-gated RTL with release 1.0.1's RTL: proved at
       every level, and the broken copy differs
     - not timed
     -
     -
     -
     -
     -
   * - r39
     - 441255e
     - all three
     - make signoff from a fresh clone, stopped after the lane failed the
       rtl check (descriptor slots read as a memory) and part of the tile
       fetch was judged
     - +19.1 lane, +12.3 tile fetch
     -
     - +7.5, +7.5
     - 1 / 4 / 3 tracks
     - 0
     - see record
   * - r41
     - a42c6d8
     - grs_lane
     - make signoff --record from a fresh clone: SIGNOFF PASS, 22.10 mW
     - +16.0
     - 0
     - +9.5
     - 1 track
     - 0
     - 3,065.1
   * - r41
     - as above
     - grs_tile_fetch
     - SIGNOFF PASS, 68.76 mW
     - +12.3
     - 0
     - +7.5
     - 4 tracks
     - 0
     - 3,330.7
   * - r41
     - as above
     - grs_top
     - SIGNOFF PASS, 195.10 mW; own checks and equivalence pass, the gating
       proof's broken copy undecided
     - +13.6
     - 0
     - +8.9
     - 2 tracks
     - 0
     - 4,934.1
   * - r42
     - a42c6d8
     - all three
     - second clean build: the same 20 layout digests as run r41
     - as r41
     -
     -
     -
     -
     -
   * - r43
     - a42c6d8
     - all three
     - CI from a fresh clone: 18 passed, 1 failed (formal), 22.4 minutes
     - see record
     -
     -
     -
     -
     -
   * - r44
     - 2f4616f
     - all three
     - CI from a fresh clone: 19 passed, 0 failed, 21.4 minutes
     - see record
     -
     -
     -
     -
     -
   * - r45
     - a42c6d8
     - grs_lane
     - the gating proof's broken copy alone: a difference after 2,649 s
     - not timed
     -
     -
     -
     -
     -
   * - r46
     - a42c6d8
     - grs_lane, grs_tile_fetch
     - make release on run r41's layouts: SIGNOFF PASS at the lane and the
       tile fetch, 29 checks each, record 16 of 16; the top's run not ended
       at landing
     - +16.0, +12.3
     - 0
     - +9.5, +7.5
     - as r41
     - 0
     - as r41
   * - r47
     - dde622b
     - grs_top
     - bench copy_reset_tb, a core reset in each clk cycle of a table write:
       10 of 10 runs pass in both simulators, 13 and 12 ERROR and 28 and 29
       OKAY of 41 offsets; mutants and coverage pass as in r41; both broken
       copies fail
     - not timed
     -
     -
     -
     -
     -
   * - r48
     - a42c6d8
     - grs_top
     - the top's release bars alone on run r41's layouts: SIGNOFF PASS, 30
       checks, record 18 of 18, in 43 minutes
     - +13.6
     - 0
     - +8.9
     - as r41
     - 0
     - as r41
   * - r49
     - 6b69d31
     - all three
     - the tile fetch's link pins on its north edge: trials to the first
       global route, then make layouts from a clean build and make checks,
       121 own checks PASS; overflow after repair 0 / 2 / 31 tracks
     - +6.0, +7.4, +15.7 (flow)
     -
     - +10.4, +10.2, +10.3 (flow)
     - 0 / 2 / 31 tracks
     - 0
     - see record
   * - r50
     - 51b3aa3
     - grs_lane
     - make signoff --record from a fresh clone: SIGNOFF PASS, 22.10 mW
     - +16.7
     - 0
     - +9.9
     - 0 tracks
     - 0
     - 3,065.1
   * - r50
     - as above
     - grs_tile_fetch
     - SIGNOFF PASS, 68.93 mW
     - +12.3
     - 0
     - +8.2
     - 2 tracks
     - 0
     - 3,395.5
   * - r50
     - as above
     - grs_top
     - SIGNOFF PASS, 195.18 mW; own checks, equivalence and the gating
       proof pass
     - +12.1
     - 0
     - +9.1
     - 31 tracks
     - 0
     - 4,937.0
   * - r51
     - 51b3aa3
     - all three
     - second clean build: the same 20 layout digests as run r50
     - as r50
     -
     -
     -
     -
     -
   * - r52
     - 51b3aa3
     - all three
     - make release on run r50's layouts: SIGNOFF PASS at every level, 29,
       29 and 30 checks, record 16, 16 and 18 of as many
     - as r50
     - 0
     - as r50
     - as r50
     - 0
     - as r50
   * - r53
     - 504317d (layouts), 9265b35 (sign-off)
     - grs_lane
     - make layouts, then make signoff --record, in one fresh clone:
       SIGNOFF PASS, 22.10 mW; the GDS of run r50
     - +16.7
     - 0
     - +9.9
     - 0 tracks
     - 0
     - 3,065.1
   * - r53
     - as above
     - grs_tile_fetch
     - SIGNOFF PASS, 68.93 mW; the GDS of run r50
     - +12.3
     - 0
     - +8.2
     - 2 tracks
     - 0
     - 3,395.5
   * - r53
     - as above
     - grs_top
     - BAND_COUNT kept over a core reset; the top laid out again: SIGNOFF
       PASS, 194.98 mW; own checks, equivalence and the gating proof pass
     - +14.4
     - 0
     - +9.3
     - 15 tracks
     - 0
     - 4,907.6
   * - r53
     - 9265b35
     - all three
     - make release on run r53's layouts: SIGNOFF PASS at every level, 29,
       29 and 30 checks, record 16, 16 and 18 of as many
     - as above
     - 0
     - as above
     - as above
     - 0
     - as above
   * - r54
     - 7e01b7b
     - grs_top
     - release 1.1.1's layout rebuilt (the same GDS digests as run r53):
       the sign-off's slew items read 119.4 ps (SS) at ``htree_root/A``,
       over the 80 ps clock-path limit; the own clock slew check of
       abdec01 fails its open items on it
     - +14.4
     - 0
     - +9.3
     - 15 tracks
     - 0
     - 4,907.6
   * - r55
     - 02ab309
     - grs_top
     - the feed repeated, the top alone from its clock tree stage: the
       root's input 26.8 ps (SS, open extraction); electrical and slack
       groups PASS
     - +9.8
     - 0
     - +8.7
     - 10 tracks
     - 0
     - 4,916.6
   * - r56
     - abdec01
     - grs_top
     - release 1.1.2's build: SIGNOFF PASS at every level, own checks
       (142), equivalence and the gating proof pass; the top as run r55,
       the partitions with run r50's GDS and figures
     - +9.8
     - 0
     - +8.7
     - 10 tracks
     - 0
     - 4,916.6
   * - r56
     - abdec01
     - all three
     - make release on run r56's layouts: SIGNOFF PASS at every level, 29,
       29 and 30 checks, record 16, 16 and 18 of as many
     - as above
     - 0
     - as above
     - as above
     - 0
     - as above
