include = "signoff/grs_top.limits.toml"
design = "designs/grs_top.json"

[files]
synth = "build/grs_top/synth.v"
def = "build/grs_top/final.def"
gds = "build/grs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grs_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "grs_lane"
lef = "build/grs_lane/abstract/grs_lane.lef"
gds = "build/grs_lane/final.gds"
lib = { slow = "build/grs_lane/abstract/grs_lane_ss.lib", typical = "build/grs_lane/abstract/grs_lane_tt.lib", fast = "build/grs_lane/abstract/grs_lane_ff.lib" }

[[macro]]
name = "grs_tile_fetch"
lef = "build/grs_tile_fetch/abstract/grs_tile_fetch.lef"
gds = "build/grs_tile_fetch/final.gds"
lib = { slow = "build/grs_tile_fetch/abstract/grs_tile_fetch_ss.lib", typical = "build/grs_tile_fetch/abstract/grs_tile_fetch_tt.lib", fast = "build/grs_tile_fetch/abstract/grs_tile_fetch_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "outside pins, each into its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_chain_n", "bus_stage_n"]
reason = "each domain's reset, seen by the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.command_request", "u_registers.status_acknowledge", "u_control.command_acknowledge", "u_control.status_request"]
reason = "request and acknowledge levels of the command and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.command_kind", "u_registers.command_bands", "u_registers.command_copies", "u_registers.command_index", "u_registers.command_data"]
reason = "command fields, held from the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_refused", "u_control.response_parity", "u_control.response_data", "u_control.status_word"]
reason = "response and status words, held from the acknowledge or status request until the other side has taken them"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane_*.scan_in", "u_tile_fetch.scan_in"]
modes = ["func"]
reason = "the partitions' scan inputs, which scan_en keeps unselected in functional mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched during layout"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a slave needs only htrans[1]: IDLE and BUSY are no transfer, NONSEQ and SEQ are served alike"

# core resets in each cycle of a copy table write
[[extra_bench]]
top = "copy_reset_tb"
files = ["tests/tb_pkg.sv", "tests/tb_ahb_checker.sv", "tests/copy_reset_tb.sv"]
plusargs = ["+test=table_write", "+test=table_write_shifted"]

# BAND_COUNT over a core reset in a frame, a core reset after a frame and a
# bus reset in a frame
[[extra_bench]]
top = "band_count_reset_tb"
files = ["tests/tb_pkg.sv", "tests/tb_ahb_checker.sv", "tests/band_count_reset_tb.sv"]
plusargs = ["+test=frame_cut", "+test=frame_ended", "+test=bus_reset"]

# power at TT on the workload: 10% under release 1.0.1's 282.89 mW (run r32)
[[goal]]
figure = "power_mw"
max = 255
