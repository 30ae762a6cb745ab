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

**Release 1.0.** Every level of the block is signed off, and the release
bars pass at every level. The figures below come from run r29, the release
build: every layout was built from an empty build folder in a fresh clone
with the flow of commit 1ea96f1, `make signoff SIGNOFF_FLAGS=--record` ran
on it at commit b35cf1b, and `make release` (the sign-off command with the
release bars, at every level) at commit 5c14085. No commit after 1ea96f1
changes an input of a layout stage. The record is `runs/r29_release_signoff.rst`, the
release note `runs/release_1.0.rst`, the sign-off command's output
`runs/signoff/`, and its figures `runs/signoff.csv`.

Signed off (SIGNOFF PASS, run r29): `grs_lane`, `grs_tile_fetch` and
`grs_top`, each in a sign-off run and a release run, with `signoff/pending`
empty; the own checks (121 items) and the equivalence of every routed
netlist with its RTL pass. Not signed off or not run: the flow at any size
other than U = 8, a second build of the release commit to compare layouts,
and test pattern generation for the scan chains. The memories are the kit's
stand-in macros, so their timing, power and drop are estimates. The known
limits are listed under "What is closed and what is open".

[![Top-level layout of run r29](doc/layout_small.png)](doc/layout.png)

The top level of run r29, drawn by the flow's picture step: the lanes and the
tile fetch in dark green, the error row SRAMs in purple, the H-tree in yellow
and the top's register clock tree in light green over its placed cells. The
floorplan description shows it larger, with the partitions, under "Layout
pictures".

## Targets and results

| target | requirement | measured in run r29 |
|---|---|---|
| core clock | 680 ps (1.47 GHz), SS with 5% OCV, hold also at FF | sign-off over both modes and three corners: lane setup +13.9 ps, hold +9.3 ps; tile fetch +20.6 ps and +9.7 ps; top +51.6 ps and +10.0 ps |
| throughput | at least 0.998 of 4U x 4096 / (4096 + 8U + 4) pixels a cycle | 31.477 pixels a cycle at U = 8, ratio 1.000 (testbench workload) |
| partition tap spread | 15 ps | 1.9 ps (SS), 1.9 ps (TT), 1.8 ps (FF) from the flow's clock report; 4.8 ps from the flat clock check |
| skew over both levels | 120 ps | 37.8 ps (SS, flat clock check) |
| insertion delay | 650 ps | 381.6 ps (SS, flat clock check) |
| clock-path slew | 80 ps, derived in the clocking document | worst 64.0 ps over every tree pin in both modes at SS, TT and FF |
| hold buffers | under 7% of cell area | 1.05% lane, 3.43% tile fetch, 2.96% top |
| SLVT share | at most 25% of cells at each level | 22.0% lane, 15.7% tile fetch, 7.6% top |
| static IR drop | 2.5% per rail, shared 1.0% partitions and 1.5% top | lane 0.74%, tile fetch 0.54%, top 1.00% (worse rail) |
| slew, capacitance | Liberty and SDC limits | met at every level |
| outline | rectangle 1.3:1, channels at most 12 um, the die areas fixed at RTL freeze | 308.45 x 237.06 um (1.301:1), channels 12.00 um between lanes and 11.84 um under them; die areas 6,219.2, 16,045.2 and 73,120.7 um2 within their goals |
| starting utilization | 62% lanes, 61% tile fetch | 61.8% and 61.0% at the floorplan, scan flops and taps counted |
| layers | partitions M1 to M5, top signals to M7 | met (floorplan rules) |
| router DRC, DRC, LVS | clean | every level: 0 router faults, DRC and LVS clean at sign-off |
| hold across partitions | met in both modes at SS and FF, flat | flat check over both levels: hold +25.8 ps (SS) and +10.1 ps (FF), setup +30.1 ps (SS), in both modes; every loaded driver and every top net that meets a partition annotated |
| port budgets | one set a partition, one for all four lanes | met by every lane instance and the tile fetch; least spare 47.7 ps at SS, 9.4 ps for hold at FF |
| hub clock window | given to the hub | 342.6 to 349.5 ps (SS), 261.5 to 266.0 ps (TT), 215.8 to 220.4 ps (FF) from the `clk` pin |
| power | reported | 283.45 mW at TT on the workload (lane 36.36 mW each, tile fetch 92.84 mW) |
| cells | about 260,000 planned | about 122,000 synthesized at U = 8, the plan corrected (run r01) |
| mutants, coverage | sign-off bars (85% of all, 70% of control mutants), 90% lines and branches | met at every level: mutants caught 96.7% lane (with its own bench), 93.3% tile fetch and top; control mutants 100%, 95% and 85%; lines and branches 100% in the partitions, 99.6% and 99.3% at the top |

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst` and the interface, timing, floorplan,
  clock tree and verification documents), the design review table and the
  review of the tile fetch's two floorplan changes made during layout;
- the bit-exact reference model and its cases;
- the RTL of every level at full size, U = 8, frozen at commit e4b8362 with
  one later change, a size check at the top that leaves the U = 8 netlist
  unchanged (see "RTL freeze" in the plan, run r25); the outline is derived
  from the frozen RTL's synthesized areas in the floorplan description;
- the self-checking testbench, ten runs that pass at every level in
  Verilator and in the four-state simulator, benches of the lane and the
  tile fetch alone counted for coverage and mutants, and bench runs at
  U = 3 and U = 12 (`make bench-range`);
- k-induction proofs of the residual range and of the credit counters;
- constraints by mode with a clock-path slew limit, sign-off
  configurations, and the flow to GDS at every level with scan, the H-tree
  script, partition views, hold repair in both modes and an ECO stage
  (timing step with the route stage's repairs, and router fault steps);
- sign-off and the release bars at every level (run r29, and on the
  earlier layouts of run r21, runs r21 and r24), with the own checks and
  equivalence;
- the port budgets, the flat timing record of every path class between
  partitions, the H-tree figures and the integration notes (run r29; run
  r23 on the earlier layouts);
- the hand-off views (`make handoff`, read back by `make handoff-check`,
  all 21 steps passing in run r29), built from the layouts and not
  committed;
- CI from a fresh clone of the release commit in 26.0 minutes against its
  aim of 30, 19 steps passing (run r30).

Open and known limits:

- Detailed routing stops on a wall-clock limit, so two builds of one commit
  match up to the clock tree and can differ after routing (run r17). In run
  r29 the lane's routed layout equalled run r21's byte for byte and the tile
  fetch's did not; two builds giving the same final layout of every level
  are not shown. The margins and the ECO stage's fault steps cover the
  spread, but the tile fetch of run r28 kept 30 router faults, and each ECO
  fault step starts from the layout that the step before left.
- The top's wiring of lane 1's links takes 1.7 ps more than its share of the
  budget in run r29 (lane 0's took 10.0 ps more in run r21); the tile
  fetch's unused output budget covers it, and a wider output budget on its
  link ports is proposed in the timing document, not applied.
- The size is set in `grs_pkg` alone: the hardened partitions take no
  parameter override, and `grs_top` stops elaboration when its own
  `LINE_UNITS` differs (run r25). The two range runs that set only the top's
  parameter stay in as failing runs; U = 12's workload is bound by the
  exposure port, as the plan states. The flow ran at U = 8 alone.
- Lane mutant 17 and tile fetch mutant 28 survive, because the
  specification allows what they do; the other survivors are argued
  equivalent in the verification plan. The partition benches do not count
  at a release.
- The lane's SLVT share (22.0% of 25%) is the thinnest own check.
- The CI service reported 34.9 minutes for commit 8031bb3, over the aim of
  30; runs r22 and r30 measured 24.9 and 26.0 minutes on this machine.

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
takes), the own checks and the equivalence check of the routed netlists, and
ends with a verdict line for each; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make release` then runs the sign-off command with the
release bars at every level, one level at a time, each into a folder of its
own under `build/release/`; a release run compares its figures with
`runs/signoff.csv`, so the record must come from the same layouts.
`make layouts` builds every level to GDS alone, and `make LEVEL-STAGE` one
stage of one level (for example `make grs_lane-place`); a stage is redone
when the content of its inputs changes.
`make bench-range` runs the testbench against the reference model at
U = 3 and U = 12. `make pictures` draws every level's final layout again from its DEF and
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
