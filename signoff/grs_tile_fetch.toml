include = "signoff/grs_tile_fetch.limits.toml"
design = "designs/grs_tile_fetch.json"

[files]
synth = "build/grs_tile_fetch/synth.v"
def = "build/grs_tile_fetch/final.def"
gds = "build/grs_tile_fetch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grs_tile_fetch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grs_tile_fetch.shift.sdc"]

# port budgets, shared by the lanes and the tile fetch
[[timing.port]]
name = ["*"]
input_ns = [-0.010, 0.430]
output_ns = [-0.030, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched during layout"

# the tile fetch alone at its own ports, for coverage and mutants
[[extra_bench]]
top = "tile_fetch_tb"
files = ["tests/tile_fetch_tb.sv"]
plusargs = ["+test=frames", "+test=reset_traffic"]

# power at TT on the workload: no more than release 1.0.1's (run r32)
[[goal]]
figure = "power_mw"
max = 92.89
