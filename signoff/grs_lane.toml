include = "signoff/grs_lane.limits.toml"
design = "designs/grs_lane.json"

[files]
synth = "build/grs_lane/synth.v"
def = "build/grs_lane/final.def"
gds = "build/grs_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grs_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grs_lane.shift.sdc"]

# port budgets, shared by the lanes and the tile fetch
[[timing.port]]
name = ["*"]
input_ns = [-0.010, 0.430]
output_ns = [-0.030, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched during layout"

# the lane alone at its own ports, for coverage and mutants
[[extra_bench]]
top = "lane_tb"
files = ["tests/lane_tb.sv"]
plusargs = ["+test=frames", "+test=reset_traffic", "+test=reset_edges"]

# power at TT on the workload: no more than release 1.0.1's (run r32)
[[goal]]
figure = "power_mw"
max = 36.24
