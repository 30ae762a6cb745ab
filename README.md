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

**Release 1.0.1.** Every level of the block is signed off, and a clean
checkout rebuilds to the same layouts. The figures below come from runs r32
and r33, two builds of commit d505923, each in a fresh clone from an empty
build folder, at different times and machine loads. Run r32 is one
`make signoff`, which wrote `runs/signoff.csv`; run r33 built its layouts
with `make layouts` while run r32 ran, and ran `make signoff` once run r32's
figures were committed (97e0ac9, which adds only those), so that its
`record` check compares the two. Their DEF and netlist files of every level
and stage are byte for byte the same, and their GDS the same apart from the
dates that a write puts in (`make layout-digests`). Release 1.0.1 keeps
release 1.0's RTL; its layout scripts and constraints changed so that
detailed routing ends by itself, with no wall-clock limit (run r31). The
records are `runs/r32_signoff_first.rst`, `runs/r33_signoff_second.rst` and
the release note `runs/release_1.0.1.rst`; the sign-off command's output is
in `runs/signoff/r32/` and `runs/signoff/r33/`, and its figures in
`runs/signoff.csv`. Release 1.0 (run r29) is described in
`runs/release_1.0.rst`; its layouts do not rebuild from its commit.

Signed off (SIGNOFF PASS in runs r32 and r33): `grs_lane`, `grs_tile_fetch`
and `grs_top`, with `signoff/pending` empty; the own checks (121 items) and
the equivalence of every routed netlist with its RTL pass in both. The
hand-off views were built and read back (21 of 21 steps) on a third build
whose layouts equal these (run r31). Not run on release 1.0.1's layouts:
the release bars (`make release`), and CI to its end (run r34 was stopped
after 28 minutes, with 11 steps passed and none failed). Not
run at all: the flow at any size other than U = 8 and test pattern
generation for the scan chains. The memories are the kit's stand-in macros,
so their timing, power and drop are estimates. The known limits are listed
under "What is closed and what is open".

[![Top-level layout of run r32](doc/layout_small.png)](doc/layout.png)

The top level of run r32, drawn by the flow's picture step: the lanes and the
tile fetch in dark green, the error row SRAMs in purple, the H-tree in yellow
and the top's register clock tree in light green over its placed cells. The
floorplan description shows it larger, with the partitions, under "Layout
pictures".

## Targets and results

| target | requirement | measured in runs r32 and r33 (release 1.0, run r29) |
|---|---|---|
| core clock | 680 ps (1.47 GHz), SS with 5% OCV, hold also at FF | sign-off over both modes and three corners: lane setup +24.1 ps, hold +9.7 ps; tile fetch +6.1 ps and +9.6 ps; top +26.6 ps and +10.5 ps (r29: +13.9/+9.3, +20.6/+9.7, +51.6/+10.0) |
| throughput | at least 0.998 of 4U x 4096 / (4096 + 8U + 4) pixels a cycle | 31.477 pixels a cycle at U = 8, ratio 1.000 (testbench workload) |
| partition tap spread | 15 ps | 4.7 ps (SS), 3.7 ps (TT), 3.4 ps (FF) from the flow's clock report; 8.4 ps from the flat clock check (r29: 1.9 and 4.8 ps) |
| skew over both levels | 120 ps | 42.0 ps (SS, flat clock check; r29 37.8) |
| insertion delay | 650 ps | 381.3 ps (SS, flat clock check; r29 381.6) |
| clock-path slew | 80 ps, derived in the clocking document | worst 64.2 ps over every tree pin in both modes at SS, TT and FF |
| hold buffers | under 7% of cell area | 0.97% lane, 3.98% tile fetch, 2.92% top |
| SLVT share | at most 25% of cells at each level | 11.8% lane, 15.6% tile fetch, 8.4% top (r29: 22.0%, 15.7%, 7.6%) |
| static IR drop | 2.5% per rail, shared 1.0% partitions and 1.5% top | lane 0.78%, tile fetch 0.29%, top 0.92% (worse rail) |
| slew, capacitance | Liberty and SDC limits | met at every level |
| outline | rectangle 1.3:1, channels at most 12 um, the die areas fixed at RTL freeze | 308.45 x 237.06 um (1.301:1), channels 12.00 um between lanes and 11.84 um under them; die areas 6,219.2, 16,045.2 and 73,120.7 um2 within their goals |
| starting utilization | 62% lanes, 61% tile fetch | 61.8% and 61.0% at the floorplan, scan flops and taps counted |
| layers | partitions M1 to M5, top signals to M7 | met (floorplan rules) |
| router DRC, DRC, LVS | clean | every level: 0 router faults in the router's first call, DRC and LVS clean at sign-off |
| hold across partitions | met in both modes at SS and FF, flat | flat check over both levels: hold +23.0 ps (SS) and +9.0 ps (FF), setup +19.0 ps (SS), in both modes, I/O paths included, with the top's ports counted from the top's own registers; every loaded driver and every top net that meets a partition annotated |
| port budgets | one set a partition, one for all four lanes; the tile fetch's link outputs 490 ps | met by every lane instance and the tile fetch; least spare 22.9 ps at SS, 11.9 ps for hold at FF; every path between partitions fits its share of the top's wiring, lane 0's link by 0.4 ps |
| hub clock window | given to the hub | the top's mean 330.6 ps (SS), 249.9 ps (TT), 204.9 ps (FF); stream registers 320.7 to 331.8 ps, 244.7 to 251.5 ps and 201.5 to 206.8 ps from the `clk` pin |
| power | reported | 282.89 mW (lane 36.24 mW each, tile fetch 92.89 mW; r29 283.45 mW) at TT on the workload |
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
  (timing passes with the route stage's repairs that reroute only what they
  changed, SLVT to LVT recovery, and router fault steps);
- detailed routing without a time limit, which ends by itself in the
  router's first call with no fault at every level, and builds that repeat
  byte for byte at four threads (runs r31, r32 and r33);
- sign-off at every level in two clean builds (runs r32 and r33), with the
  own checks and equivalence; the release bars of release 1.0 (run r29);
- the port budgets, with the tile fetch's link outputs at 490 ps so that the
  top's wiring of every row link fits its share, and the flat timing record
  of every path class between partitions (run r32);
- hold on every I/O path at FF in both modes, flat and at the top, with the
  top's ports counted from the top's own registers in every session;
- the hand-off views (`make handoff`, read back by `make handoff-check`,
  all 21 steps passing on release 1.0.1's layouts in run r31 and on
  release 1.0's in run r29), built from the layouts and not committed.

Open and known limits:

- The tile fetch's setup at sign-off is +6.1 ps (+20.6 ps in release
  1.0), and the flow ends it at +3.9 ps, short of its own 15 ps margin. After
  routing a trial at 460 ps read +4.6 ps, this build -3.9 ps and release
  1.0 +10.8 ps in the flow, so the cells kept off the M3 straps and the
  tighter link budget each cost part of it; the cause was not traced
  further. Its global route still ends with an overflow on 141 gcell
  edges at the south edge under the source pins, which detailed routing
  resolves.
- The ECO stage's timing passes now route again only the nets that they
  changed, and SLVT cells with slack to spare go to LVT after them (run
  r37). The tile fetch's ECO stage took 3.0 minutes in CI, where its three
  full reroutes had taken 46 and 45 minutes in runs r32 and r33, and CI
  passed in 21.5 minutes. The fill moves the tile fetch's clock arrivals
  enough for the constraints to pick another reference register for the
  port budgets, and its final stage then read +0.1 ps of setup and +7.8 ps
  of hold against the ECO stage's +5.3 and +10.1 ps. Sign-off read +5.9
  and +9.6 ps (+6.1 and +9.6 ps in run r32).
- The layouts repeat at four threads, the only count run. A build at
  another thread count gives other wires.
- The release bars were not run on release 1.0.1's layouts.
- The size is set in `grs_pkg` alone: the hardened partitions take no
  parameter override, and `grs_top` stops elaboration when its own
  `LINE_UNITS` differs (run r25). The two range runs that set only the top's
  parameter stay in as failing runs; U = 12's workload is bound by the
  exposure port, as the plan states. The flow ran at U = 8 alone.
- Lane mutant 17 and tile fetch mutant 28 survive, because the
  specification allows what they do; the other survivors are argued
  equivalent in the verification plan. The partition benches do not count
  at a release.
- The integration notes' power and chain tables, and the timing document's
  figures of the top's own port paths, are release 1.0's (run r29).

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
when the content of its inputs changes. Every layout session runs at four
threads, and detailed routing has no time limit, so two builds of one commit
give the same layouts; `make layout-digests` lists the checksums to compare
them by.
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
