#!/usr/bin/env bash
# PNR_EXE, SIM_RUN, OPENROAD, the corner library lists and the kit's files for
# the open extraction come from the make include and flow/config.mk, so a bare
# run fails the timing, extraction and simulation cases.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${SELFTEST_DIR:-build/checks/selftest}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

lefs=$(ls "$platform"/lef/asap7sc7p5t_28_*_1x_220121a.lef "$platform"/lef/fake*.lef)

note() {
  echo "selftest $1: $2"
  if [ "$2" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# must_fail LABEL ITEM COMMAND...: non-zero exit and a FAIL line for ITEM
must_fail() {
  local label=$1 item=$2
  shift 2
  local log=$work/$label.log
  if "$@" > "$log" 2>&1; then
    note "$label" "passed a bad input, see $log"
  elif ! grep -q "^CHECK $item FAIL" "$log"; then
    note "$label" "no FAIL line for $item, see $log"
  else
    note "$label" ok
  fi
}

# must_pass LABEL ITEM COMMAND...: zero exit, a PASS line for ITEM and no FAIL line
must_pass() {
  local label=$1 item=$2
  shift 2
  local log=$work/$label.log
  if ! "$@" > "$log" 2>&1; then
    note "$label" "failed a good input, see $log"
  elif ! grep -q "^CHECK $item PASS" "$log" || grep -q "^CHECK .* FAIL" "$log"; then
    note "$label" "no clean PASS for $item, see $log"
  else
    note "$label" ok
  fi
}

pnr() {
  if [ -z "${PNR_EXE:-}" ]; then
    echo "PNR_EXE is not set"
    return 2
  fi
  $PNR_EXE -threads 1 -no_splash -exit "$@"
}

# inputs
python3 - "$work" <<'EOF' || { echo "selftest: the bad and good inputs could not be written"; exit 1; }
import json
import sys
from pathlib import Path

work = Path(sys.argv[1])
UNITS = 1000


def dbu(value):
    return round(value * UNITS)


def write_def(path, design, die, rows, components, pins=(), nets=()):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;"]
    for index, (x, y, count) in enumerate(rows):
        orient = "FS" if index % 2 else "N"
        lines.append(f"ROW ROW_{index} asap7sc7p5t {dbu(x)} {dbu(y)} {orient} DO {count} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL"
                     f" + PORT + LAYER {layer} ( -36 0 ) ( 36 72 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets:
        joined = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        lines.append(f"    - {name} {joined} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def grid(count, master, prefix="u"):
    return [(f"{prefix}{index}", master, 1.08 + 1.35 * (index % 20), 1.08 + 0.27 * (index // 20), "N")
            for index in range(count)]


rows = [(1.08, 1.08 + 0.27 * index, 100) for index in range(10)]

# SLVT share
write_def(work / "vt/good.def", "grs_lane", (10, 10), rows,
          grid(1, "INVx1_ASAP7_75t_SL", "s") + grid(7, "INVx1_ASAP7_75t_R"))
write_def(work / "vt/bad.def", "grs_lane", (10, 10), rows,
          grid(3, "INVx1_ASAP7_75t_SL", "s") + grid(1, "INVx1_ASAP7_75t_R"))

# hold buffers
write_def(work / "hold/good.def", "grs_lane", (10, 10), rows,
          grid(1, "BUFx2_ASAP7_75t_R", "hold") + grid(20, "BUFx2_ASAP7_75t_R"))
write_def(work / "hold/bad.def", "grs_lane", (10, 10), rows,
          grid(1, "BUFx2_ASAP7_75t_R", "hold") + grid(5, "BUFx2_ASAP7_75t_R"))

# utilization: 10 rows of 100 sites, 14.58 um2, so 31 flops are 62.0% and 40 are 80.0%
write_def(work / "utilization/good.def", "grs_lane", (10, 10), rows, grid(31, "DFFHQNx1_ASAP7_75t_R"))
write_def(work / "utilization/bad.def", "grs_lane", (10, 10), rows, grid(40, "DFFHQNx1_ASAP7_75t_R"))

# a lane whose second row store is not mirrored, whose err_in pin is on the
# south edge, and whose one scan flop is in no chain
core = (1.08, 1.08, 38.88, 38.88)
lane_rows = [(1.08, 1.08 + 0.27 * index, 700) for index in range(140)]
middle = int((core[0] + core[2]) / 2 / 0.054) * 0.054
stores = [("u_rows_even.u_macro", "fakeregfile_128x64", middle - 8.36, core[3] - 33.6, "N"),
          ("u_rows_odd.u_macro", "fakeregfile_128x64", middle, core[3] - 33.6, "N")]
cells = [("stray", "SDFHx1_ASAP7_75t_R", 2.16, 1.08, "N"), ("scan_buffer", "BUFx2_ASAP7_75t_R", 4.32, 1.08, "N")]
pins = [("clk", "INPUT", "M5", 10, 0), ("scan_in[0]", "INPUT", "M5", 12, 0), ("scan_out[0]", "OUTPUT", "M5", 14, 0),
        ("err_in_valid", "INPUT", "M5", 20, 0), ("err_out_valid", "OUTPUT", "M4", 40, 20)]
nets = [("clk", [("PIN", "clk"), ("stray", "CLK")]), ("scan_in[0]", [("PIN", "scan_in[0]"), ("scan_buffer", "A")]),
        ("scan_out[0]", [("scan_buffer", "Y"), ("PIN", "scan_out[0]")])]
for stage in ("place", "floorplan"):
    write_def(work / f"floorplan/grs_lane/{stage}.def", "grs_lane", (40, 40), lane_rows, stores + cells, pins, nets)
outline = {"level": "grs_lane", "die": [0, 0, 40, 40], "core": list(core), "band_height": 0}
(work / "floorplan/grs_lane/outline.json").write_text(json.dumps(outline))

# a tile fetch laid out as reviewed, except that bank 5 hangs from bank 1 as
# in the first plan and link2_valid stands over the pocket of channel B
die = (130.896, 122.58)
core = (1.08, 1.08, 129.816, 121.5)
fetch_rows = [(1.08, 1.08 + 0.27 * index, 2403) for index in range(4)]
north = core[3] - 42
columns = [(32.812, "N"), (49.532, "FN"), (86.286, "N"), (103.006, "FN")]
memories = [("u_walker.u_table.u_macro", "fakeram_256x64", core[0], north, "FN")]
for bank in range(8):
    x, orient = columns[bank % 4]
    y = north if bank < 4 else core[1]
    if bank == 5:
        y = north - 42
    memories.append((f"u_staging.g_bank\\[{bank}\\].u_bank.u_macro", "fakeram_256x64", x, y, orient))
fetch_pins = [("clk", "INPUT", "M5", 65.244, die[1]), ("src_data[0]", "INPUT", "M5", 0.252, 0),
              ("rst_n", "INPUT", "M4", 0, 2.22), ("link2_valid", "OUTPUT", "M5", 80, die[1])]
for lane, start in enumerate((1.692, 33.42, 86.892, 103.644)):
    fetch_pins.append((f"link{lane}_data[0]", "OUTPUT", "M5", start + 1, die[1]))
    fetch_pins.append((f"link{lane}_credit", "INPUT", "M5", start + 15, die[1]))
for stage in ("place", "floorplan"):
    write_def(work / f"floorplan/grs_tile_fetch/{stage}.def", "grs_tile_fetch", die, fetch_rows, memories, fetch_pins)
outline = {"level": "grs_tile_fetch", "die": [0, 0, *die], "core": list(core), "band_height": 0,
           "lanes_x": [[-86.832, -19.872], [-7.872, 59.088], [71.088, 138.048], [150.048, 217.008]]}
(work / "floorplan/grs_tile_fetch/outline.json").write_text(json.dumps(outline))

# a chain of three scan flops, one inverter and the output buffer
chain_cells = [("f0", "SDFHx1_ASAP7_75t_R", 2.16, 1.08, "N"), ("f1", "SDFHx1_ASAP7_75t_R", 4.32, 1.08, "N"),
               ("inverter", "INVx1_ASAP7_75t_R", 6.48, 1.08, "N"), ("f2", "SDFHx1_ASAP7_75t_R", 2.16, 1.35, "FS"),
               ("buffer", "BUFx2_ASAP7_75t_R", 4.32, 1.35, "FS")]
chain_pins = [("clk", "INPUT", "M5", 2, 0), ("scan_en", "INPUT", "M5", 3, 0), ("test_mode", "INPUT", "M5", 4, 0),
              ("scan_in[0]", "INPUT", "M5", 5, 0), ("scan_out[0]", "OUTPUT", "M5", 6, 0)]
chain_nets = [("clk", [("PIN", "clk"), ("f0", "CLK"), ("f1", "CLK"), ("f2", "CLK")]),
              ("scan_en", [("PIN", "scan_en"), ("f0", "SE"), ("f1", "SE"), ("f2", "SE")]),
              ("scan_in[0]", [("PIN", "scan_in[0]"), ("f0", "SI")]),
              ("n0", [("f0", "QN"), ("f1", "SI")]), ("n1", [("f1", "QN"), ("inverter", "A")]),
              ("n2", [("inverter", "Y"), ("f2", "SI")]), ("n3", [("f2", "QN"), ("buffer", "A")]),
              ("scan_out[0]", [("buffer", "Y"), ("PIN", "scan_out[0]")])]
netlist = """module grs_lane (clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(FIRST), .QN(n1));
 INVx1_ASAP7_75t_R inverter (.A(n1), .Y(n2));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n2), .QN(n3));
 BUFx2_ASAP7_75t_R buffer (.A(n3), .Y(scan_out[0]));
endmodule
"""
for case, first in (("good", "n0"), ("bad", "scan_in[0]")):
    write_def(work / f"scan_{case}/grs_lane/place.def", "grs_lane", (10, 10), rows, chain_cells, chain_pins, chain_nets)
    (work / f"scan_{case}/grs_lane/place.v").write_text(netlist.replace("FIRST", first))

# a top whose outputs come from registers, all reset in the good case
partitions = """module stub_lane (
  input  logic clk,
  input  logic rst_n,
  output logic link_credit,
  output logic flow_ready,
  output logic err_out_valid
);
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= 1'b0;
      flow_ready <= 1'b0;
      err_out_valid <= 1'b0;
    end
  end
endmodule

module stub_fetch (
  input  logic        clk,
  input  logic        rst_n,
  output logic        link0_valid,
  output logic        link1_valid,
  output logic        link2_valid,
  output logic        link3_valid,
  output logic        src_ready,
  output logic        sts_table_done,
  output logic [63:0] sts_table_rdata,
  output logic        sts_busy,
  output logic        sts_copy_overflow,
  output logic        sts_segment_overflow,
  output logic        sts_source_error
);
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {link0_valid, link1_valid, link2_valid, link3_valid, src_ready} <= '0;
      {sts_table_done, sts_busy, sts_copy_overflow, sts_segment_overflow, sts_source_error} <= '0;
    end
  end
endmodule
"""
top = """module grs_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] src_tdata,
  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic         src_tlast,
  input  logic         src_tuser,
  output logic [127:0] exp_data,
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic         exp_last,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_tready <= 1'b0;
      exp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    LAST
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  assign exp_data = '0;
  assign hrdata = '0;
  assign scan_out = '0;

  stub_lane u_lane_0 (.clk(clk), .rst_n(rst_n), .link_credit(), .flow_ready(), .err_out_valid());
  stub_lane u_lane_1 (.clk(clk), .rst_n(rst_n), .link_credit(), .flow_ready(), .err_out_valid());
  stub_lane u_lane_2 (.clk(clk), .rst_n(rst_n), .link_credit(), .flow_ready(), .err_out_valid());
  stub_lane u_lane_3 (.clk(clk), .rst_n(rst_n), .link_credit(), .flow_ready(), .err_out_valid());
  stub_fetch u_tile_fetch (.clk(clk), .rst_n(rst_n), .link0_valid(), .link1_valid(), .link2_valid(),
    .link3_valid(), .src_ready(), .sts_table_done(), .sts_table_rdata(), .sts_busy(), .sts_copy_overflow(),
    .sts_segment_overflow(), .sts_source_error());
endmodule
"""
(work / "no_macros").mkdir(parents=True, exist_ok=True)
for case, last in (("good", "if (!rst_n) exp_last <= 1'b0;"), ("bad", "exp_last <= exp_last;")):
    folder = work / f"reset_{case}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "grs_top.sv").write_text(top.replace("LAST", last))
    (folder / "stubs.sv").write_text(partitions)

# a buffered clock into two flops, with a slew limit that the tree meets and one that it cannot
slew_netlist = """module grs_lane (clk, data_in, data_out);
 input clk;
 input data_in;
 output [1:0] data_out;
 wire clock_buffered;
 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock_buffered));
 DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clock_buffered), .D(data_in), .QN(data_out[0]));
 DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clock_buffered), .D(data_in), .QN(data_out[1]));
endmodule
"""
slew_parasitics = """*SPEF "IEEE 1481-1998"
*DESIGN "grs_lane"
*DATE ""
*VENDOR ""
*PROGRAM "selftest"
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
data_in I
data_out[0] O
data_out[1] O

*D_NET clk 0.001
*CONN
*P clk I
*I clock_buffer:A I
*CAP
1 clk 0.0005
2 clock_buffer:A 0.0005
*RES
1 clk clock_buffer:A 1
*END

*D_NET clock_buffered 0.002
*CONN
*I clock_buffer:Y O
*I flop_0:CLK I
*I flop_1:CLK I
*CAP
1 clock_buffer:Y 0.001
2 flop_0:CLK 0.0005
3 flop_1:CLK 0.0005
*RES
1 clock_buffer:Y flop_0:CLK 5
2 clock_buffer:Y flop_1:CLK 5
*END

*D_NET data_in 0.001
*CONN
*P data_in I
*I flop_0:D I
*I flop_1:D I
*CAP
1 data_in 0.001
*RES
1 data_in flop_0:D 5
2 data_in flop_1:D 5
*END

*D_NET data_out[0] 0.001
*CONN
*I flop_0:QN O
*P data_out[0] O
*CAP
1 data_out[0] 0.001
*RES
1 flop_0:QN data_out[0] 5
*END

*D_NET data_out[1] 0.001
*CONN
*I flop_1:QN O
*P data_out[1] O
*CAP
1 data_out[1] 0.001
*RES
1 flop_1:QN data_out[1] 5
*END
"""
# The open extraction is the flow's in each case but "wire", where it gives
# the clock buffer's net 100 kohm, and "unextracted", where it is missing.
slew_resistive = slew_parasitics.replace("clock_buffer:Y flop_0:CLK 5", "clock_buffer:Y flop_0:CLK 100000")
for case, limit in (("good", "500"), ("bad", "1"), ("none", None), ("wire", "80"), ("unextracted", "500")):
    folder = work / f"slew_{case}"
    (folder / "constraints").mkdir(parents=True, exist_ok=True)
    (folder / "grs_lane").mkdir(parents=True, exist_ok=True)
    (folder / "checks/extraction").mkdir(parents=True, exist_ok=True)
    sdc = "create_clock -name clk -period 680 [get_ports clk]\n"
    if limit:
        sdc += f"set_max_transition {limit} -clock_path [all_clocks]\n"
    (folder / "constraints/grs_lane.func.sdc").write_text(sdc)
    (folder / "grs_lane/final.v").write_text(slew_netlist)
    (folder / "grs_lane/final.spef").write_text(slew_parasitics)
    if case != "unextracted":
        open_parasitics = slew_resistive if case == "wire" else slew_parasitics
        (folder / "checks/extraction/grs_lane.final.spef").write_text(open_parasitics)

# the same design placed, with two wires, for the open extractor, and a DEF cut short
extract_def = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 3 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
END COMPONENTS
PINS 4 ;
"""
for index, (name, direction, x, y) in enumerate((("clk", "INPUT", 0, 1296), ("data_in", "INPUT", 0, 3024),
                                                ("data_out[0]", "OUTPUT", 10800, 1296),
                                                ("data_out[1]", "OUTPUT", 10800, 3024))):
    extract_def += (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + PORT\n        + LAYER M4 ( -12 -12 ) ( 12 12 )\n        + PLACED ( {x} {y} ) N ;\n")
extract_def += """END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK
      + ROUTED M4 ( 0 1296 ) ( 1200 * ) ;
    - clock_buffered ( clock_buffer Y ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK
      + ROUTED M4 ( 1300 1296 ) ( 3300 * ) ;
    - data_in ( PIN data_in ) ( flop_0 D ) ( flop_1 D ) ;
    - data_out[0] ( PIN data_out[0] ) ( flop_0 QN ) ;
    - data_out[1] ( PIN data_out[1] ) ( flop_1 QN ) ;
END NETS
END DESIGN
"""
for case, text in (("good", extract_def), ("garbage", extract_def[:extract_def.index("NETS 5")])):
    folder = work / f"extract_{case}/grs_lane"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "final.def").write_text(text)
(work / "extract_rc").mkdir(parents=True, exist_ok=True)
(work / "extract_rc/setRC.tcl").write_text("set_layer_rc -via V1 -resistance $r\n")

# flat layouts that are missing or unreadable
for level in ("grs_top", "grs_lane", "grs_tile_fetch"):
    folder = work / "flat_garbage" / level
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "final.v").write_text("module grs_top (\n")
    (folder / "final.spef").write_text("not parasitics\n")
(work / "flat_missing").mkdir(parents=True, exist_ok=True)

# a flat design of one flop a partition, in a ring through the top; the bad
# copy leaves the net of a top-level gate without parasitics
spef_head = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

"""


def d_net(name, driver, loads):
    source = driver.split()[1]
    resistors = [f"{k + 1} {source} {load.split()[1]} 0.01" for k, load in enumerate(loads)]
    lines = [f"*D_NET {name} 0.5", "*CONN", driver] + loads + ["*CAP", f"1 {source} 0.5", "*RES"] + resistors + ["*END", ""]
    return "\n".join(lines) + "\n"


partition_netlist = """module {design} (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  DFFHQNx1_ASAP7_75t_R stage (.CLK(clk), .D(data_in), .QN(data_out));
endmodule
"""
partition_parasitics = (spef_head + "*PORTS\nclk I\ndata_in I\ndata_out O\n\n"
                        + d_net("clk", "*P clk I", ["*I stage:CLK I"])
                        + d_net("data_in", "*P data_in I", ["*I stage:D I"])
                        + d_net("data_out", "*I stage:QN O", ["*P data_out O"]))
instances = ["u_lane_0", "u_lane_1", "u_lane_2", "u_lane_3", "u_tile_fetch"]
ring = [f"ring_{k}" for k in range(len(instances))]
top_netlist = "module grs_top (clk);\n  input clk;\n  wire " + ", ".join(ring + ["carry"]) + ";\n"
for k, name in enumerate(instances):
    design = "grs_tile_fetch" if name == "u_tile_fetch" else "grs_lane"
    top_netlist += f"  {design} {name} (.clk(clk), .data_in({ring[k - 1]}), .data_out({ring[k]}));\n"
top_netlist += "  HAxp5_ASAP7_75t_R spare (.A(ring_0), .B(ring_1), .SN(carry));\n"
top_netlist += "  DFFHQNx1_ASAP7_75t_R sink (.CLK(clk), .D(carry), .QN());\nendmodule\n"
top_nets = [d_net("clk", "*P clk I", [f"*I {name}:clk I" for name in instances] + ["*I sink:CLK I"]),
            d_net("carry", "*I spare:SN O", ["*I sink:D I"])]
for k, name in enumerate(instances):
    loads = [f"*I {instances[(k + 1) % len(instances)]}:data_in I"]
    loads += {0: ["*I spare:A I"], 1: ["*I spare:B I"]}.get(k, [])
    top_nets.append(d_net(ring[k], f"*I {name}:data_out O", loads))
# the copy "noreg" clocks no register of the top on clk, so the top's port
# reference has nothing to count from
for case in ("good", "bad", "crossing", "noreg"):
    folder = work / f"flat_{case}"
    (folder / "constraints").mkdir(parents=True, exist_ok=True)
    for mode in ("func", "shift"):
        (folder / f"constraints/grs_top.{mode}.sdc").write_text(
            "create_clock -name clk -period 680 [get_ports clk]\n")
    for design in ("grs_lane", "grs_tile_fetch"):
        (folder / design).mkdir(exist_ok=True)
        (folder / design / "final.v").write_text(partition_netlist.format(design=design))
        (folder / design / "final.spef").write_text(partition_parasitics.format(design=design))
    (folder / "grs_top").mkdir(exist_ok=True)
    (folder / "grs_top/final.v").write_text(top_netlist if case != "noreg" else top_netlist.replace(
        "DFFHQNx1_ASAP7_75t_R sink (.CLK(clk), .D(carry), .QN());", "DHLx1_ASAP7_75t_R sink (.CLK(clk), .D(carry), .Q());"))
    nets = {"good": top_nets, "noreg": top_nets, "bad": top_nets[:1] + top_nets[2:],
            "crossing": [net for net in top_nets if not net.startswith("*D_NET ring_2 ")]}[case]
    (folder / "grs_top/final.spef").write_text(spef_head.format(design="grs_top") + "*PORTS\nclk I\n\n" + "".join(nets))
EOF

# layout files
must_pass vt_share_good vt_share.grs_lane python3 checks/vt_share.py "$work/vt/good.def"
must_fail vt_share_bad vt_share.grs_lane python3 checks/vt_share.py "$work/vt/bad.def"
must_fail vt_share_missing "vt_share.$work/vt/none.def" python3 checks/vt_share.py "$work/vt/none.def"

must_pass hold_buffers_good hold_buffers.grs_lane python3 checks/hold_buffers.py "$work/hold/good.def" --lef $lefs
must_fail hold_buffers_bad hold_buffers.grs_lane python3 checks/hold_buffers.py "$work/hold/bad.def" --lef $lefs

must_pass utilization_good utilization.grs_lane python3 checks/utilization.py "$work/utilization/good.def" --lef $lefs
must_fail utilization_bad utilization.grs_lane python3 checks/utilization.py "$work/utilization/bad.def" --lef $lefs

for item in macro_placement pin_sides scan_chains; do
  must_fail "floorplan_rules_$item" "floorplan_rules.grs_lane.$item" \
    python3 checks/floorplan_rules.py --build "$work/floorplan" --levels grs_lane --lef $lefs
done
for item in macro_placement pin_sides; do
  must_fail "floorplan_rules_tile_fetch_$item" "floorplan_rules.grs_tile_fetch.$item" \
    python3 checks/floorplan_rules.py --build "$work/floorplan" --levels grs_tile_fetch --lef $lefs
done

# simulations
must_pass scan_shift_good scan_shift.grs_lane.chain0 python3 checks/scan_shift.py --build "$work/scan_good" \
  --levels grs_lane --lef $lefs --cell-models "$platform/verilog/stdcell" --work "$work/scan_good/run"
must_fail scan_shift_bad scan_shift.grs_lane.chain0 python3 checks/scan_shift.py --build "$work/scan_bad" \
  --levels grs_lane --lef $lefs --cell-models "$platform/verilog/stdcell" --work "$work/scan_bad/run"

must_pass reset_x_good reset_x.rtl python3 checks/reset_x.py --rtl "$work/reset_good" \
  --cell-models "$platform/verilog/stdcell" --macro-models "$work/no_macros" --work "$work/reset_good/run"
must_fail reset_x_bad reset_x.rtl python3 checks/reset_x.py --rtl "$work/reset_bad" \
  --cell-models "$platform/verilog/stdcell" --macro-models "$work/no_macros" --work "$work/reset_bad/run"

# timing sessions
slew() (
  export CHECK_BUILD=$work/slew_$1 CHECK_CONSTRAINTS=$work/slew_$1/constraints LEVEL=grs_lane MODE=func CORNER=tt
  export CHECK_EXTRACTION=${2:-flow}
  pnr checks/clock_slew.tcl
)
must_pass clock_slew_good clock_slew.grs_lane.func.tt.flow slew good
must_pass clock_slew_good_open clock_slew.grs_lane.func.tt.open slew good open
must_fail clock_slew_bad clock_slew.grs_lane.func.tt.flow slew bad
must_fail clock_slew_none clock_slew slew none
must_pass clock_slew_wire_flow clock_slew.grs_lane.func.tt.flow slew wire flow
must_fail clock_slew_wire_open clock_slew.grs_lane.func.tt.open slew wire open
must_fail clock_slew_unextracted clock_slew slew unextracted open
must_fail clock_slew_extraction_name clock_slew slew good neither

# the open extractor, which needs TECH_LEF, EXTRACTION_RULES and SET_RC_TCL from flow/config.mk
extract() (
  export CHECK_BUILD=$work/extract_$1 CHECK_LEFS="$lefs" LEVEL=grs_lane
  if [ -n "${2:-}" ]; then export SET_RC_TCL=$2; fi
  "${OPENROAD:-openroad}" -threads 1 -no_splash -exit checks/extract_wires.tcl
)
must_pass extract_wires_good extract_wires.grs_lane extract good
must_fail extract_wires_missing extract_wires extract none
must_fail extract_wires_garbage extract_wires extract garbage
must_fail extract_wires_rc extract_wires extract good "$work/extract_rc/setRC.tcl"

flat() (
  export CHECK_BUILD=$work/$2
  pnr "checks/$1.tcl"
)
for check in flat_timing port_budgets clock_tree; do
  must_fail "${check}_missing" "$check" flat "$check" flat_missing
  must_fail "${check}_garbage" "$check" flat "$check" flat_garbage
done
flat_design() (
  export CHECK_BUILD=$work/flat_$1 CHECK_CONSTRAINTS=$work/flat_$1/constraints
  pnr checks/flat_timing.tcl
)
must_pass flat_timing_annotated flat_timing.func.ss.annotation flat_design good
must_fail flat_timing_unannotated flat_timing.func.ss.annotation flat_design bad
must_fail flat_timing_crossing flat_timing.func.ss.annotation flat_design crossing
must_fail flat_timing_reference flat_timing flat_design noreg

# flow reports
gate_case() {
  local dir=$work/gate_$1
  mkdir -p "$dir/grs_lane/reports" "$dir/grs_lane/logs"
  echo "worst slack max $2" > "$dir/grs_lane/reports/final_wns.rpt"
  echo "worst slack min 3.0" > "$dir/grs_lane/reports/final_whs.rpt"
  : > "$dir/grs_lane/reports/final_drc.rpt"
  : > "$dir/grs_lane/reports/final_placement.rpt"
  printf 'final: 0 unconnected nets\nfinal: 0 unconnected supplies\n' > "$dir/grs_lane/logs/final.log"
}
gate_case good 1.5
gate_case bad -2.5
must_pass flow_gate_good flow_gate.grs_lane.setup python3 checks/flow_gate.py --build "$work/gate_good" \
  --pending "$work/no_pending" grs_lane
must_fail flow_gate_bad flow_gate.grs_lane.setup python3 checks/flow_gate.py --build "$work/gate_bad" \
  --pending "$work/no_pending" grs_lane

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
