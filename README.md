# Mattole-GRS

Mattole-GRS is the grayscale supersampling resampler of a laser direct imaging
controller, one instance for each optical head. It takes a binary layout
bitmap at twice the exposure grid from a 256-bit AXI4-Stream, weights each
output pixel's 3x3 source window by area coverage at its panel copy's subpixel
phase, adds the error diffused from its neighbours (Floyd-Steinberg weights),
requantizes to 16 exposure levels, and sends 32 pixels a cycle on a 128-bit
exposure stream. It is built in ASAP7 at a 1.47 GHz core clock as a top level
(`grs_top`) with four hardened lanes (`grs_lane`) and one hardened tile fetch
(`grs_tile_fetch`), 19 SRAM macros in all.

**Release 1.1.2.** Release 1.1.2 is release 1.1.1 with one fix at the top:
the H-tree's feed from the `clk` pin to its root carries two repeaters, so
that every clock pin meets the constraints' 80 ps clock-path slew limit as
the sign-off's extraction reads the tree's wires. In release 1.1.1 the
feed was one wire of 215 um and the root's input `htree_root/A` read
119.4 ps at SS (see "Open and known limits"). The own clock slew check now reads
each layout with the flow's extraction and with the open extractor's, and
fails on release 1.1.1's layout. Ports, outline, south pin order, clocks,
modes, sign-off limits, RTL and the partitions' layouts are release 1.1.1's;
only the top was laid out again, by the flow, from its clock tree stage on,
with no ECO or metal patch. Every clock arrival at the top is about 30 ps
later at SS, so the hub clock window moved (integration notes, "Clocks").
The figures below come from run r56: `make signoff SIGNOFF_FLAGS=--record`
at commit abdec01 in one fresh clone with an empty build folder, which
built every level to GDS and wrote `runs/signoff.csv`. The partitions' GDS
digests are those of release 1.1's run r50. Later commits change documents,
records, pictures and the sign-off record, none of them an input of a
layout stage. The release note is `runs/release_1.1.2.rst` and the record
`runs/r54_htree_feed_slew.rst`; the sign-off command's output is in
`runs/signoff/r56/`. Release 1.1.1 (run r53, commit 9265b35), which keeps
`BAND_COUNT` over a core reset, is described in `runs/release_1.1.1.rst`,
release 1.1 (run r50, commit 51b3aa3), which lowered the power from
282.89 mW to 195.18 mW with clock gates, SLVT recovery and the tile fetch's
row links on its north edge, in `runs/release_1.1.rst`, and releases 1.0.1
and 1.0 in `runs/release_1.0.1.rst` and `runs/release_1.0.rst`. The run
table is `runs/index.rst`.

Signed off (SIGNOFF PASS in run r56): `grs_lane`, `grs_tile_fetch` and
`grs_top`, with `signoff/pending` empty; the own checks (142 items), the
equivalence of every routed netlist with its RTL and the proof of the gated
RTL against release 1.0.1's RTL, with the current register block carried
into the release's copy, at every level pass. CI from a fresh clone with an
empty `HOME` passed 19 of 19 steps in 20.3 minutes at abdec01, beside the
sign-off run (run r56).
The hand-off views of run r56's build read back 21 of 21 steps. The
release bars (`make release`) on run r56's layouts gave SIGNOFF PASS at
every level, with 29, 29 and 30 checks, and the record check compared 16,
16 and 18 figures with `runs/signoff.csv`. The output is in
`runs/signoff/r56_release/`.
Not done: global routes that end with no overflow at the tile fetch and the
top, and flow timing of the tile fetch within the flow's own setup margin.
Not run: the flow at any size other than U = 8 and test pattern generation
for the scan chains. The memories are the kit's stand-in macros, so their
timing, power and drop are estimates. The known limits are listed under
"What is closed and what is open".

[![Top-level layout of run r56](doc/layout_small.png)](doc/layout.png)

The top level of run r56, drawn by the flow's picture step: the lanes and
the tile fetch in dark green, the error row SRAMs in purple, the H-tree in
yellow and the top's register clock tree in light green over its placed
cells. The floorplan description shows it larger, with the partitions, under
"Layout pictures".

## Targets and results

| target | requirement | release 1.1.2, run r56 | release 1.1.1, run r53 |
|---|---|---|---|
| core clock | 680 ps (1.47 GHz), SS with 5% OCV, hold also at FF | sign-off over both modes and three corners: lane setup +16.7 ps, hold +9.9 ps; tile fetch +12.3 ps and +8.2 ps; top +9.8 ps and +8.7 ps | lane +16.7/+9.9 ps, tile fetch +12.3/+8.2 ps, top +14.4/+9.3 ps |
| throughput | at least 0.998 of 4U x 4096 / (4096 + 8U + 4) pixels a cycle | 31.477 pixels a cycle at U = 8, ratio 1.000 (testbench workload) | the same |
| power | reported; the project's goal 255 mW, no level higher than in release 1.0.1 | 194.95 mW at TT on the workload: lane 22.10 mW each, tile fetch 68.93 mW, the top's own cells and error row 37.63 mW | 194.98 mW: lane 22.10, tile fetch 68.93, top's own 37.66 mW |
| partition tap spread | 15 ps | 3.1 ps (SS), 2.7 ps (TT), 2.4 ps (FF) from the flow's clock report; 6.4 ps from the flat clock check | 5.2, 4.3, 4.2 ps; 8.7 ps flat |
| skew over both levels | 120 ps | 57.8 ps (SS, flat clock check) | 61.1 ps |
| insertion delay | 650 ps | 449.3 ps (SS, flat clock check) | 419.1 ps |
| clock-path slew | 80 ps, derived in the clocking document | worst 69.5 ps with the flow's extraction and 67.9 ps with the open extractor's, over every tree pin, gates included, in both modes at SS, TT and FF; the H-tree root's input 26.8 ps (SS, open) | 70.1 ps with the flow's extraction; missed with the open extractor's and the sign-off's: 119.4 ps (SS), 116.1 ps (TT), 115.8 ps (FF) at `htree_root/A` (run r54, the same layout) |
| hold buffers | under 7% of cell area | 1.29% lane, 5.24% tile fetch, 3.71% top | 1.29%, 5.24%, 3.47% |
| SLVT share | at most 25% of cells at each level | 3.0% lane, 6.4% tile fetch, 1.6% top | the same |
| static IR drop | 2.5% per rail, shared 1.0% partitions and 1.5% top | lane 0.34%, tile fetch 0.31%, top 0.67% (worse rail) | 0.34%, 0.31%, 0.68% |
| slew, capacitance | Liberty and SDC limits | met at every level: Liberty's by the sign-off command, the SDC's clock-path limit by the own clock slew check with both extractions | Liberty's met; the SDC's clock-path limit missed at `htree_root/A` (see clock-path slew) |
| outline | rectangle 1.3:1, channels at most 12 um, the die areas fixed at RTL freeze | unchanged: 308.45 x 237.06 um (1.301:1), die areas 6,219.2, 16,045.2 and 73,120.7 um2 within their goals | the same |
| starting utilization | 62% lanes, 61% tile fetch | 59.3% and 59.9% at the floorplan, scan flops and taps counted, on the outline of the freeze | the same |
| layers | partitions M1 to M5, top signals to M7 | met (floorplan rules) | met |
| router DRC, DRC, LVS | clean | every level: 0 router faults, DRC and LVS clean at sign-off | the same |
| hold across partitions | met in both modes at SS and FF, flat | flat check over both levels: hold +23.7 ps (SS) and +10.0 ps (FF), setup +10.3 ps (SS), in both modes, I/O paths included | hold +23.7 ps (SS), +10.2 ps (FF), setup +10.3 ps |
| port budgets | one set a partition, one for all four lanes | one set for every partition port (link outputs 460 ps); met by every lane instance and the tile fetch; least spare 38.7 ps at SS, 12.8 ps for hold at FF; every path between partitions fits its share of the top's wiring, the closest by 8.5 ps (`src_ready`), lane 0's links by 3.1 ps (209.9 ps of 213.0 ps) | least spare 38.7 ps at SS, 13.0 ps at FF; closest 10.3 ps, lane 0's links 15.3 ps |
| hub clock window | given to the hub | stream registers 378.1 to 386.7 ps (SS), 283.3 to 292.4 ps (TT), 229.8 to 238.4 ps (FF) from the `clk` pin; the top's mean 379.1 ps at SS | 345.8 to 357.1 ps (SS), mean 347.2 ps |
| cells | about 260,000 planned | about 111,000 (lane 17,895 each, tile fetch 18,418, top 21,387) synthesized at U = 8, the plan corrected (run r01) | the same |
| mutants, coverage | sign-off bars, 90% lines and branches | met at every level | met |
| global route overflow | none before detailed routing (release 1.1's aim, not met) | after repair: lane 0, tile fetch 2, top 10 tracks | lane 0, tile fetch 2, top 15 tracks |

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst` and the interface, timing, floorplan,
  clock tree and verification documents), the design review table with the
  review of release 1.1's clock gates and link pins (findings G1 to G12)
  and of the tile fetch's two floorplan changes made during layout;
- the bit-exact reference model and its cases;
- the RTL of every level at full size, U = 8, frozen at commit e4b8362 with
  later changes, each with its reason in the plan's "RTL freeze": a size
  check at the top (run r25), release 1.1's clock gates in front of every
  memory and of the line units' descriptor slots and the walker's active
  list (run r35), with the descriptor slots as a packed array (run r39), and
  release 1.1.1's register block, which keeps `BAND_COUNT` over a core
  reset (run r53); the outline stays the one derived from the frozen RTL;
- the self-checking testbench, ten runs that pass at every level in
  Verilator and in the four-state simulator, benches of the lane and the
  tile fetch alone, a bench of core resets during copy table writes
  (`copy_reset_tb`, review finding G12, run r47) and a bench of
  `BAND_COUNT` over a reset of one domain (`band_count_reset_tb`, run r53),
  both counted for coverage and mutants, and bench runs at U = 3 and U = 12
  (`make bench-range`); `tests/run_partition_bench.sh grs_top` runs the
  top's extra benches in both simulators;
- k-induction proofs of the residual range and of the credit counters, and
  the proof that the gated RTL gives the same outputs as release 1.0.1's RTL
  at every level (`make gating-equivalence`, run r38, and inside
  `make signoff`), with the current register block carried into the
  release's copy since it changed outside the gates (run r53);
- constraints by mode with a clock-path slew limit, sign-off
  configurations with the power goals, and the flow to GDS at every level
  with scan, the H-tree script, clock trees through the clock gates,
  partition views, hold repair in both modes, a route stage that routes the
  whole design globally again after its repair and stops on overflow
  unless a level's settings allow it, and an ECO stage whose timing passes
  reroute only the nets that they changed, followed by SLVT to LVT recovery
  on the extracted wires (runs r37 and r49);
- the H-tree's feed from the `clk` pin to its root in wires of at most
  80 um, with two repeaters at U = 8, so that the root's input reads
  26.8 ps at SS with the open extractor's parasitics (runs r55 and r56,
  the same top; 119.4 ps on release 1.1.1's single wire, run r54), and the
  own clock slew check with
  both the flow's and the open extractor's parasitics, seen to fail on
  release 1.1.1's layout in both modes at every corner (run r54);
- the tile fetch's row links on its north edge, each lane's group over one
  north staging bank, with the link registers held beside their pins
  through placement and channel B's south pocket kept free of logic (run
  r49): the links at the top take 18,767 um and 431 repeaters in run r56
  (48,799 um and 887 with east edge pins), and lane 0's link wiring
  209.9 ps of its 213.0 ps (265.1 ps of 265.5 ps in release 1.0.1);
- the power analysis by function and the ranked gating candidates
  (`make power-report`, run r35 for release 1.0.1, runs r41 and r50 for
  release 1.1, run r53 for release 1.1.1, run r56 for release 1.1.2);
- sign-off at every level in a clean build (run r56) with the own checks,
  the equivalence of the routed netlists and the gating proof; release
  1.1's second clean build gave the same layouts (run r51), runs r53 and
  r56 give the partitions the same GDS digests again, and the top's trial
  build (run r55) and run r56 give the same top;
- CI within its aim: 19 of 19 steps from a fresh clone with an empty
  `HOME`, 20.3 minutes at abdec01 beside the sign-off run (run r56);
- one set of port budgets for every partition port, and the flat timing of
  every path class between partitions;
- hold on every I/O path at FF in both modes, flat and at the top;
- the hand-off views (`make handoff`, read back by `make handoff-check`),
  built from the layouts and not committed, read back on run r56's build
  (21 of 21 steps).

Open and known limits:

- Release 1.1.1's layout (run r53, rebuilt as run r54 with the same GDS
  digests) misses `grs_top:electrical:slew/func/SS`, `slew/func/TT`,
  `slew/func/FF`, `slew/shift/SS`, `slew/shift/TT` and `slew/shift/FF`:
  `htree_root/A` reads 119.4 ps at SS, 116.1 ps at TT and 115.8 ps at FF in
  both modes with the sign-off's parasitics, over the 80 ps clock-path
  limit. The sign-off command here (1.6d) passes these items, giving
  Liberty's 0.32 ns as their limit. Release 1.1.2 meets them.
- The flow's own extraction, on which its clock tree, repair and ECO stages
  decide, reads the H-tree's wires under their non-default rule at the
  rule's width, and the sign-off's at the least width of M6 and M7, with
  about four times the resistance. The own clock slew check reads both; the
  flow's timing of the tree's nets and the tap arrivals that it balances
  remain the flow extraction's, and the two readings were not compared on
  other nets (the flat clock check gives a tap spread of 6.4 ps where the
  flow's report gives 3.1 ps, run r56).
- Lane 0's link wiring keeps 3.1 ps of its share (209.9 ps of 213.0 ps),
  and the closest path between partitions 8.5 ps (`src_ready`); in run r53
  they kept 15.3 ps and 10.3 ps. The top's new layout moved them; the cause
  was not traced.
- Global routes still overflow after the route stage's repair: 2 tracks in
  the tile fetch, at a corner of staging bank 1 where bank 0's read data
  turn into channel B's north pocket (run r49), and 10 at the top, all
  along the tile fetch's east edge and north-east corner, where lane 3's
  links turn east (run r56; run r53: 15, run r49: 31). The tile fetch's and the top's
  settings let detailed routing start on it, which leaves no fault.
- The tile fetch meets its sign-off margins (+12.3 ps setup, +8.2 ps hold),
  but the flow reads its setup at +7.4 ps, short of the flow's 15 ps. The
  worst flow paths are the `sts_table_rdata` outputs, which carry two hold
  buffers each from earlier stages although hold keeps 30.9 ps at FF, and
  no stage removes a hold buffer that is no longer needed (run r49).
- The floorplan rules check holds each link pin over a north macro and the
  groups in lane order, but does not count a group's pins or hold a group
  to its own bank (review finding G1).
- An event or band that the core completes less than one status word
  before a reset may be lost. The interface description states it as the
  design's behaviour; it is not repaired.
- The gating proof of the top against release 1.0.1's RTL as released,
  without the carried register block, did not decide within 1,800 s nor
  5,400 s (run r53), so the fix's difference is shown by the bench alone.
- The layouts repeat at four threads, the only count run.
- The size is set in `grs_pkg` alone: the hardened partitions take no
  parameter override, and `grs_top` stops elaboration when its own
  `LINE_UNITS` differs (run r25). The two range runs that set only the top's
  parameter stay in as failing runs; U = 12's workload is bound by the
  exposure port, as the plan states. The flow ran at U = 8 alone.
- Lane mutant 17 and tile fetch mutant 28 survive, because the
  specification allows what they do; the other survivors are argued
  equivalent in the verification plan. The partition benches and the top's
  extra benches do not count at a release.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's unit test and the own checks'
self-test, then three groups side by side: the formal proofs, the testbench
with coverage and mutants at every level through the sign-off command, and
the flow at full size through detailed routing and the ECO stage at every
level. In the flow the two partitions are built side by side, each level's
early sign-off run starts once the level is placed and its equivalence check
once it is routed, and the flow gate judges the routed layouts. The
floorplan and scan rules come last. It ends with a line of passed and failed
steps.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command at each level (partitions first, whose power the top's run
takes), the own checks, the equivalence check of the routed netlists and the
proof of the clock gates against release 1.0.1's RTL
(`make gating-equivalence`), and ends with a verdict line for each; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make release` then runs the sign-off command with the
release bars at every level, one level at a time, each into a folder of its
own under `build/release/`; a release run compares its figures with
`runs/signoff.csv`, so the record must come from the same layouts.
`make layouts` builds every level to GDS alone, and `make LEVEL-STAGE` one
stage of one level (for example `make grs_lane-place`); a stage is redone
when the content of its inputs changes. Every layout session runs at four
threads, and detailed routing has no time limit, so two builds of one commit
give the same layouts; `make layout-digests` lists the checksums to compare
them by.
`make bench-range` runs the testbench against the reference model at
U = 3 and U = 12. `python3 flow/link_report.py build/grs_top/final.def` counts the repeaters
and routed length of each lane's row links at the top. `make power-report`
splits each level's power from a
sign-off run's output by function (clock tree, clock pins, registers,
logic, repeaters, memories, leakage) and lists the register groups by
how often they load. `make pictures` draws every level's final layout again from its DEF and
copies the pictures into `doc/`. `make handoff` writes the views for chip
integration (GDS, LEF, Liberty, netlists, SPEF and SDC) of every built level
into `build/handoff/`, and `make handoff-check` reads each of them back; the
integration notes list the files. `build/` may be a link to a folder
elsewhere, and every result rebuilds from the committed files.

The project needs:

- the sign-off command `signoff`, which is the project's sign-off: the design
  is signed off only when it reports SIGNOFF PASS at every level and the own
  checks pass;
- the team's synthesis, layout, simulation and equivalence tools, whose
  versions and uses are listed in [tools/README.rst](tools/README.rst);
- OpenROAD, Yosys with SBY, Verilator, KLayout and its Python module, Python
  3 with NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
  `$FLOW_HOME/platforms/asap7`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` holds the project's SRAM models |
| `tests/` | testbench, reference model, case generator and generated cases |
| `formal/` | k-induction proofs of the residual range and the credit counters |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pin, macro, power grid, scan, placement, clock tree, routing, ECO and GDS scripts, and the south pin order |
| `tools/` | everything that names the team's tools |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | plan (the specification), interface, timing, floorplan, clock tree, checks, verification, design review and integration notes, and the layout pictures |
| `runs/` | the run table, run records and sign-off report excerpts |
