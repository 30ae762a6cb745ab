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

**Status: not signed off.** The lane gives SIGNOFF PASS. The tile fetch
misses hold at the fast corner by 0.1 ps on one input and has three pins over
the slew limit, so it and the top, whose sign-off needs it, are not signed
off. The misses are listed under "What is closed and what is open" and in
`signoff/pending`. Every level is built at full size to GDS. The figures
below come from run r14: `make signoff` on a fresh clone of commit ed33d77,
recorded in `runs/`. The top's sign-off passes every check but `levels`;
the own checks pass apart from three listed floorplan items, and every
level's routed netlist is equivalent to its RTL.

![Top-level layout](doc/layout.png)

## Targets and results

| target | requirement | measured in run r14 |
|---|---|---|
| core clock | 680 ps (1.47 GHz), SS with 5% OCV, hold also at FF | sign-off over both modes and three corners: lane setup +0.9 ps, hold +5.9 ps; tile fetch setup +12.5 ps, hold **-0.1 ps** at FF (one input), **missed**; top setup +41.1 ps, hold +9.8 ps |
| throughput | at least 0.998 of 4U x 4096 / (4096 + 8U + 4) pixels a cycle | 31.477 pixels a cycle at U = 8, ratio 1.000 (testbench workload) |
| partition tap spread | 15 ps | 3.2 ps (SS), 2.8 ps (TT), 2.7 ps (FF) |
| skew over both levels | 120 ps | 64.1 ps (SS, flow's clock report) |
| insertion delay | 650 ps | 398.4 ps (SS) |
| hold buffers | under 7% of cell area | 1.72% lane, 5.21% tile fetch, 3.11% top |
| SLVT share | at most 25% of cells at each level | 8.8% lane, 13.4% tile fetch, 5.9% top |
| static IR drop | 2.5% per rail, shared 1.0% partitions and 1.5% top | lane 0.78%, tile fetch 0.42%, top 0.92% |
| slew, capacitance | Liberty and SDC limits | lane and top met; tile fetch 3 pins over 320 ps at SS (worst 371 ps), **missed** |
| outline | rectangle 1.3:1, channels at most 12 um | 308.45 x 237.06 um (1.301:1), channels 12.00 um between lanes and 11.88 um under them |
| starting utilization | 62% lanes, 61% tile fetch | 61.8% and 61.0% at the floorplan, scan flops and taps counted |
| layers | partitions M1 to M5, top signals to M7 | met (floorplan rules) |
| router DRC, DRC, LVS | clean | every level: 0 router faults, DRC and LVS clean at sign-off |
| hold across partitions | met in both modes at SS and FF, flat | flat check over both levels: functional and shift hold +22.7 ps (SS) and +7.7 ps (FF), setup +9.7 ps (SS); every loaded driver annotated |
| hub clock window | given to the hub | 345.4 to 358.3 ps (SS), 258.3 to 269.8 ps (TT), 209.1 to 219.6 ps (FF) from the `clk` pin |
| cells | about 260,000 planned | about 122,000 synthesized at U = 8, the plan corrected (run r01) |
| mutants, coverage | sign-off bars, 90% lines and branches | met at every level (mutants caught: 93% at every level; control mutants 95% lane and tile fetch, 85% top; coverage 100%) |

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst` and the interface, timing, floorplan,
  clock tree and verification documents) and the design review table;
- the bit-exact reference model and its cases;
- the RTL of every level at full size, U = 8, frozen at commit e4b8362
  (see "RTL freeze" in the plan); the outline is derived from the frozen
  RTL's synthesized areas in the floorplan description;
- the self-checking testbench, ten runs that pass at every level in
  Verilator and in the four-state simulator, with coverage and mutants above
  the sign-off bars;
- k-induction proofs of the residual range and of the credit counters;
- constraints by mode, sign-off configurations, and the flow to GDS at every
  level with scan, the H-tree script, partition views, hold repair in both
  modes and an ECO stage (timing step and router fault steps);
- equivalence of every level's routed netlist with its RTL;
- the lane's sign-off (SIGNOFF PASS), the top's static drop (run r13 found
  that whole supply straps in the partitions' views put each lane's current
  on one row; the views now give them in pieces) and the top's scan shift
  hold, port buffers and channel.

Open (each with its figure in `signoff/pending`):

- the tile fetch misses hold at FF by 0.1 ps on `src_data[166]` (the flow
  read +4.9 ps) and has three pins over the slew limit (worst 371 ps against
  320 ps) on a net that the ECO stage's timing step rerouted; no slew or hold
  repair follows that step yet, which is the next change;
- the top's sign-off waits for the tile fetch's (`levels`);
- the four lanes stand 12 nm past the top's north core edge, where
  placement puts them onto their pins' tracks;
- the tile fetch's link pins face east and its banks stand in two rows, two
  changes to the reviewed plan (design review, "Changes to the plan after
  the review") that the floorplan rules report;
- setup margins are thin in places (lane +0.9 ps at sign-off) and the
  route stage varies from build to build, so a small flow change can move
  them by 10 ps or more (runs r10, r13);
- the own clock slew check finds nothing to judge, because no SDC sets a
  slew limit on clock paths; the sign-off command's electrical check applies
  a 320 ps limit of its own, as its tile fetch findings show.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's unit test and the own checks'
self-test, then the formal proofs beside the testbench, coverage and mutants
at every level through the sign-off command, then the flow at full size
through detailed routing and the ECO stage at every level (the two
partitions side by side) with the flow gate on the routed layouts, and last
the early sign-off run on every placed layout, the floorplan and scan rules
and the equivalence check of the routed netlists side by side. It ends with
a line of passed and failed steps.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command at each level (partitions first, whose power the top's run
takes), the own checks and the equivalence check of the routed netlists, and
ends with a verdict line for each; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make layouts` builds every level to GDS alone, and
`make LEVEL-STAGE` one stage of one level (for example `make
grs_lane-place`); a stage is redone when the content of its inputs changes.
`build/` may be a link to a folder elsewhere, and every result rebuilds
from the committed files.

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
| `doc/` | plan (the specification), interface, timing, floorplan, clock tree, checks, verification, design review and integration notes |
| `runs/` | the run table, run records and sign-off report excerpts |
