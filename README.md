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

**Release 1.1.** Release 1.1 lowers the block's power at TT on the
testbench's workload from 282.89 mW to 195.10 mW with the same function,
ports, outline, clocks and sign-off limits. Clock gates stop the memories'
clocks in the cycles in which they are not enabled and the clocks of two
register groups that hardly ever load, as the power analysis of release
1.0.1 (run r35) showed where the power went. The ECO stage now reroutes only
the nets that it changed and swaps SLVT cells to LVT where slack allows.
The figures below come from run r41, one `make signoff SIGNOFF_FLAGS=--record`
on a fresh clone of commit a42c6d8 with an empty build folder, which wrote
`runs/signoff.csv`. A second clean build of that commit (run r42) gave the
same layouts, netlists, parasitics and views, and the same GDS apart from
its dates (`make layout-digests`). Later commits change documents, records,
the formal proofs' model of the gate cell, the power report and the gating
proof's targets, none of them an input of a layout stage. The release note is `runs/release_1.1.rst`, the records are
those of runs r35 to r45 (see `runs/index.rst`), and the
sign-off command's output is in `runs/signoff/r41/`. Releases 1.0.1 (runs
r32 and r33) and 1.0 (run r29) are described in `runs/release_1.0.1.rst`
and `runs/release_1.0.rst`.

Signed off (SIGNOFF PASS in run r41): `grs_lane`, `grs_tile_fetch` and
`grs_top`, with `signoff/pending` empty; the own checks (121 items), the
equivalence of every routed netlist with its RTL and the proof of the gated
RTL against release 1.0.1's RTL at every level pass. In run r41 the gating
proof's own test, a broken copy that must end with a difference, ended
undecided within its budget, so `make signoff`'s gating verdict read FAIL;
rerun alone it ended with the difference (run r45), and it now runs as a
target of its own. The release bars (`make release`, run r46) on run r41's
layouts passed at the lane and the tile fetch (SIGNOFF PASS, 29 checks
each, their figures equal to the record's); the top's release run had not
ended when this was written. CI from a fresh
clone passed its 19 steps in 21.4 minutes (run r44), and the hand-off views
of run r41's layouts were built and read back (21 of 21 steps). Not done:
the tile fetch's row links on its north edge, which were tried and not taken
(run r36), and global routes that end with no overflow at every level. Not
run: the flow at any size other than U = 8 and test pattern generation for
the scan chains. The memories are the kit's stand-in macros,
so their timing, power and drop are estimates. The known limits are listed
under "What is closed and what is open".

[![Top-level layout of run r41](doc/layout_small.png)](doc/layout.png)

The top level of run r41, drawn by the flow's picture step: the lanes and the
tile fetch in dark green, the error row SRAMs in purple, the H-tree in yellow
and the top's register clock tree in light green over its placed cells. The
floorplan description shows it larger, with the partitions, under "Layout
pictures".

## Targets and results

| target | requirement | release 1.1, run r41 | release 1.0.1, run r32 |
|---|---|---|---|
| core clock | 680 ps (1.47 GHz), SS with 5% OCV, hold also at FF | sign-off over both modes and three corners: lane setup +16.0 ps, hold +9.5 ps; tile fetch +12.3 ps and +7.5 ps; top +13.6 ps and +8.9 ps | lane +24.1/+9.7 ps, tile fetch +6.1/+9.6 ps, top +26.6/+10.5 ps |
| throughput | at least 0.998 of 4U x 4096 / (4096 + 8U + 4) pixels a cycle | 31.477 pixels a cycle at U = 8, ratio 1.000 (testbench workload) | the same |
| power | reported; the project's goal 255 mW, no level higher than in release 1.0.1 | 195.10 mW at TT on the workload: lane 22.10 mW each, tile fetch 68.76 mW, the top's own cells and error row 37.94 mW | 282.89 mW: lane 36.24 mW, tile fetch 92.89 mW, top's own 45.05 mW |
| partition tap spread | 15 ps | 1.1 ps (SS), 1.2 ps (TT), 1.3 ps (FF) from the flow's clock report; 3.6 ps from the flat clock check | 4.7, 3.7, 3.4 ps; 8.4 ps flat |
| skew over both levels | 120 ps | 55.8 ps (SS, flat clock check) | 42.0 ps |
| insertion delay | 650 ps | 409.8 ps (SS, flat clock check) | 381.3 ps |
| clock-path slew | 80 ps, derived in the clocking document | worst 64.5 ps over every tree pin, gates included, in both modes at SS, TT and FF | 64.2 ps |
| hold buffers | under 7% of cell area | 1.28% lane, 4.87% tile fetch, 3.48% top | 0.97%, 3.98%, 2.92% |
| SLVT share | at most 25% of cells at each level | 3.0% lane, 5.6% tile fetch, 1.7% top, after the recovery step | 11.8%, 15.6%, 8.4% |
| static IR drop | 2.5% per rail, shared 1.0% partitions and 1.5% top | lane 0.33%, tile fetch 0.23%, top 0.66% (worse rail) | 0.78%, 0.29%, 0.92% |
| slew, capacitance | Liberty and SDC limits | met at every level | met |
| outline | rectangle 1.3:1, channels at most 12 um, the die areas fixed at RTL freeze | unchanged: 308.45 x 237.06 um (1.301:1), die areas 6,219.2, 16,045.2 and 73,120.7 um2 within their goals | the same |
| starting utilization | 62% lanes, 61% tile fetch | 59.3% and 59.9% at the floorplan, scan flops and taps counted, on the outline of the freeze | 61.8%, 61.0% |
| layers | partitions M1 to M5, top signals to M7 | met (floorplan rules) | met |
| router DRC, DRC, LVS | clean | every level: 0 router faults, DRC and LVS clean at sign-off | the same |
| hold across partitions | met in both modes at SS and FF, flat | flat check over both levels: hold +23.8 ps (SS) and +10.1 ps (FF), setup +11.7 ps (SS), in both modes, I/O paths included | hold +23.0 (SS), +9.0 ps (FF), setup +19.0 ps |
| port budgets | one set a partition, one for all four lanes; the tile fetch's link outputs 490 ps | met by every lane instance and the tile fetch; least spare 28.3 ps at SS, 9.9 ps for hold at FF; every path between partitions fits its share of the top's wiring, the closest by 7.8 ps | least spare 22.9 ps at SS, 11.9 ps for hold at FF |
| hub clock window | given to the hub | the top's mean 365.6 ps (SS), 273.4 ps (TT), 221.5 ps (FF); stream registers 362.0 to 371.6, 269.4 to 280.2 and 217.4 to 228.9 ps from the `clk` pin | mean 330.6, 249.9, 204.9 ps |
| cells | about 260,000 planned | about 111,000 (lane 17,895 each, tile fetch 18,418, top 21,444) synthesized at U = 8, the plan corrected (run r01) | about 122,000 |
| mutants, coverage | sign-off bars, 90% lines and branches | met at every level | met |

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst` and the interface, timing, floorplan,
  clock tree and verification documents), the design review table with the
  review of release 1.1's clock gates (findings G1 to G12) and of the tile
  fetch's two floorplan changes made during layout;
- the bit-exact reference model and its cases;
- the RTL of every level at full size, U = 8, frozen at commit e4b8362 with
  three later changes, each with its reason in the plan's "RTL freeze": a
  size check at the top (run r25), and release 1.1's clock gates in front
  of every memory and of the line units' descriptor slots and the walker's
  active list (run r35), with the descriptor slots as a packed array (run
  r39); the outline stays the one derived from the frozen RTL;
- the self-checking testbench, ten runs that pass at every level in
  Verilator and in the four-state simulator, benches of the lane and the
  tile fetch alone counted for coverage and mutants, and bench runs at
  U = 3 and U = 12 (`make bench-range`);
- k-induction proofs of the residual range and of the credit counters, and
  the proof that the gated RTL gives the same outputs as release 1.0.1's RTL
  at every level (`make gating-equivalence`, run r38, and inside
  `make signoff`);
- constraints by mode with a clock-path slew limit, sign-off
  configurations with the power goals, and the flow to GDS at every level
  with scan, the H-tree script, clock trees through the clock gates,
  partition views, hold repair in both modes and an ECO stage whose timing
  passes reroute only the nets that they changed, followed by SLVT to LVT
  recovery on the extracted wires (run r37);
- the power analysis by function and the ranked gating candidates
  (`make power-report`, run r35 for release 1.0.1 and run r41 for release
  1.1);
- sign-off at every level in a clean build (run r41) with the own checks,
  the equivalence of the routed netlists and the gating proof, and a second
  clean build with the same layouts (run r42);
- CI within its aim, 21.4 minutes from a fresh clone (run r44);
- the port budgets, with the tile fetch's link outputs at 490 ps, and the
  flat timing of every path class between partitions;
- hold on every I/O path at FF in both modes, flat and at the top;
- the hand-off views (`make handoff`, read back by `make handoff-check`),
  built from the layouts and not committed, read back on release 1.1's
  layouts (run r41, 21 of 21 steps).

Open and known limits:

- The tile fetch's row links still leave its east edge. Link pins on its
  north edge were tried (run r36): the top's wiring of lane 0's links fell
  from 265.1 to 232.1 ps and the hold buffers on link nets from 167 to 1,
  but the tile fetch's global route overflowed by 1,458 tracks and its
  setup on global routes fell to -48.1 ps, so the change was not taken.
  The review's findings G1 and G7 stay open for a return to the north edge.
- No level's global route ends with no overflow: after the router's own
  rounds 1, 4 and 2 tracks in the lane, the tile fetch and the top remain, which detailed routing resolves with no fault.
  The route stage still starts detailed routing on them.
- The tile fetch meets its sign-off margins (+12.3 ps setup, +7.5 ps hold),
  but the flow's own timing reads it at +0.4 ps and +2.2 ps, short of the
  flow's 15 ps and 10 ps, on the link outputs. The two pick different
  registers as the reference of the port budgets, and the flow's lies on
  another branch of the tree than the link registers (run r39).
- No bench run resets the core in each cycle of a copy table write, the
  case of review finding G12; the interface states the outcome.
- The layouts repeat at four threads, the only count run.
- The size is set in `grs_pkg` alone: the hardened partitions take no
  parameter override, and `grs_top` stops elaboration when its own
  `LINE_UNITS` differs (run r25). The two range runs that set only the top's
  parameter stay in as failing runs; U = 12's workload is bound by the
  exposure port, as the plan states. The flow ran at U = 8 alone.
- Lane mutant 17 and tile fetch mutant 28 survive, because the
  specification allows what they do; the other survivors are argued
  equivalent in the verification plan. The partition benches do not count
  at a release.
- The integration notes' chain table and the timing document's figures of
  the top's own port paths are release 1.0's (run r29), and its budget
  tables release 1.0.1's (run r32).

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
U = 3 and U = 12. `make power-report` splits each level's power from a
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
