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

**Status: not signed off.** The lane partition gives SIGNOFF PASS. The tile
fetch and the top do not yet: their misses are listed under "What is closed
and what is open" and in `signoff/pending`. Every level is built at full size
to GDS. The figures below come from run r09 (layouts built by the flow of
commit 4bf333e), recorded in `runs/`.

![Top-level layout](doc/layout.png)

## Targets and results

| target | requirement | measured (run r09 unless named) |
|---|---|---|
| core clock | 680 ps (1.47 GHz), SS with 5% OCV, hold also at FF | lane: setup +17.1 ps, hold +10.3 ps (sign-off); top: setup +34.9 ps, hold +9.4 ps (flow); tile fetch: setup -10.6 ps (sign-off; -28.8 ps in the flow), **missed** |
| throughput | at least 0.998 of 4U x 4096 / (4096 + 8U + 4) pixels a cycle | 31.477 pixels a cycle at U = 8, ratio 1.000 (testbench workload) |
| partition tap spread | 15 ps | 2.0 ps (SS), 1.9 ps (TT), 1.8 ps (FF) |
| skew over both levels | 120 ps | 81.6 ps (SS, flow report), 79.4 ps (flat check) |
| insertion delay | 650 ps | 400.4 ps (SS) |
| hold buffers | under 7% of cell area | 1.43% lane, 4.63% tile fetch, 2.74% top |
| SLVT share | at most 25% of cells at each level | 10.0% lane, 9.2% tile fetch, 4.1% top |
| static IR drop | 2.5% per rail, shared 1.0% partitions and 1.5% top | lane 0.53%, tile fetch 0.27%; top 4.93% VDD and 5.03% VSS, **missed** |
| outline | rectangle 1.3:1, channels at most 12 um | 301.54 x 232.20 um (1.299:1), channels 11.88 and 12.00 um |
| starting utilization | 62% lanes, 61% tile fetch | 61.7% and 60.8% from the synthesized netlists; 67.5% and 63.0% after the scan swap |
| layers | partitions M1 to M5, top signals to M7 | met (floorplan rules) |
| router DRC, DRC, LVS | clean | lane and top clean; tile fetch DRC clean but 35 router faults, 22 LVS shorts and one open, **missed** |
| hold across partitions | met in both modes at SS and FF, flat | functional +24.7 ps (SS), +9.1 ps (FF); shift -34.9 ps on scan inputs, **missed** (run r11) |
| hub clock window | given to the hub | 320.5 to 332.2 ps (SS), 241.7 to 251.6 ps (TT), 197.8 to 206.6 ps (FF) from the `clk` pin |
| cells | about 260,000 planned | about 122,000 synthesized at U = 8, the plan corrected (run r01) |
| mutants, coverage | sign-off bars, 90% lines and branches | met at every level (run r05; lane 93% and 95% of mutants, 100% coverage) |

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst` and the interface, timing, floorplan,
  clock tree and verification documents) and the design review table;
- the bit-exact reference model and its cases;
- the RTL of every level at full size, U = 8;
- the self-checking testbench, ten runs that pass at every level in
  Verilator and in the four-state simulator, with coverage and mutants above
  the sign-off bars;
- k-induction proofs of the residual range and of the credit counters;
- constraints by mode, sign-off configurations, and the flow to GDS at every
  level with the H-tree script, partition views and an ECO stage;
- equivalence of every level's routed netlist with its RTL;
- the lane's sign-off: SIGNOFF PASS.

Open (each with its figure in `signoff/pending`):

- the tile fetch misses setup by 10.6 ps at sign-off (28.8 ps in the flow)
  and keeps 35 router faults, which give 22 LVS shorts, one open net and 74
  pins over the slew limit;
  its placement is sensitive: a scratch run of nearly the same flow reached
  +13.7 ps and 9 faults, and a variant without the `scan_en` buffer -26.3 ps
  and 27 faults (run r10);
- the top's static drop is 4.9% at lane 0 against its 1.5% share;
- the top misses hold by up to 53 ps in scan shift mode on three scan inputs,
  because the flow repairs hold in the functional mode only;
- five top ports lost their port buffers in setup repair;
- the top places about 2,000 logic cells in the channel under the lanes,
  which the plan keeps plain, and the tile fetch's link pins face east
  rather than north;
- the lanes' utilization is 67.5% once the scan flops are swapped in,
  because the outline is sized on the netlist before the swap;
- the sign-off run of the top is open while the tile fetch is.

The RTL is not frozen yet.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's unit test, the own checks' self-test,
the formal proofs, the testbench, coverage and mutants at every level through
the sign-off command, the flow at full size through detailed routing and the
ECO stage at every level, the flow gate on the routed layouts, the early
sign-off run on every placed layout, the floorplan and scan rules, and the
equivalence check of the placed netlists. It ends with a line of passed and
failed steps.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
sign-off command at each level, the own checks and the equivalence check of
the routed netlists. `make LEVEL-STAGE` runs one stage of one level (for
example `make grs_lane-place`); a stage is redone when the content of its
inputs changes. `build/` may be a link to a folder elsewhere, and every
result rebuilds from the committed files.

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
