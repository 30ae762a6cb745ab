import os
import re
import shlex
import subprocess
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
RVT_SUFFIX = re.compile(r"_ASAP7_75t_R\b")
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class CheckError(Exception):
    pass


def open_items():
    """Own keys of signoff/pending, or of the file that CHECK_PENDING names."""
    path = Path(os.environ.get("CHECK_PENDING", ""))
    if not os.environ.get("CHECK_PENDING") or not path.is_file():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def report(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    if not passed and name in open_items():
        print(f"CHECK {name} is listed as open")
        return True
    return passed


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        macro = None
    if not masters:
        raise CheckError(f"no MACRO in {' '.join(paths)}")
    return masters


class Layout:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        with open(path) as source:
            text = source.read()
        self._parse(text)
        if self.design is None or self.units is None or self.die is None:
            raise CheckError(f"{path}: no DESIGN, UNITS or DIEAREA, not a DEF")

    def _parse(self, text):
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                words = words[2:]
                if not words:
                    continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                                "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                                "FILLS", "STYLES", "SCANCHAINS"):
                    section = words[0]
                    if section == "PROPERTYDEFINITIONS":
                        continue
                    words = words[2:] if len(words) > 1 and words[1].isdigit() else words[1:]
                    if not words:
                        continue
                else:
                    self._header(words)
                    continue
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                self._component(words)
            elif section == "PINS":
                self._pin(words)
            elif section == "NETS":
                self._net(words)

    def _header(self, words):
        if words[0] == "DESIGN":
            self.design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = points[0::2], points[1::2]
            self.die = self._box(min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 else 0
            self.rows.append({"site": words[2], "x": x / self.units, "y": y / self.units,
                              "count": count_x * count_y, "step": step_x / self.units})

    def _box(self, x0, y0, x1, y1):
        return (x0 / self.units, y0 / self.units, x1 / self.units, y1 / self.units)

    def _component(self, words):
        text = " ".join(words)
        match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
        entry = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        if match:
            entry.update(status=match.group(1), x=int(match.group(2)) / self.units,
                         y=int(match.group(3)) / self.units, orient=DEF_ORIENTATIONS[match.group(4)])
        self.components[words[1]] = entry

    def _pin(self, words):
        text = " ".join(words)
        entry = {"net": None, "direction": None, "layer": None, "x": None, "y": None, "box": None}
        for key, pattern in (("net", r"\+\s*NET\s+(\S+)"), ("direction", r"\+\s*DIRECTION\s+(\S+)")):
            match = re.search(pattern, text)
            if match:
                entry[key] = match.group(1)
        match = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          text)
        if match:
            entry["layer"] = match.group(1)
            entry["box"] = self._box(*(int(match.group(index)) for index in range(2, 6)))
        match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            entry["x"] = int(match.group(1)) / self.units
            entry["y"] = int(match.group(2)) / self.units
        self.pins[words[1]] = entry

    def _net(self, words):
        text = " ".join(words[2:])
        plus = text.find("+")
        connections = text if plus < 0 else text[:plus]
        self.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        if plus >= 0:
            layers = set(re.findall(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)", text[plus:]))
            if layers:
                self.net_layers[words[1]] = layers

    def rows_box(self):
        heights = sorted({row["y"] for row in self.rows})
        if len(heights) < 2:
            raise CheckError(f"{self.path}: fewer than two rows")
        pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        x0 = min(row["x"] for row in self.rows)
        x1 = max(row["x"] + row["count"] * row["step"] for row in self.rows)
        return (x0, heights[0], x1, heights[-1] + pitch)

    def footprint(self, name, masters):
        entry = self.components[name]
        width, height = masters[entry["master"]]["size"]
        if entry["orient"] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)

    def pin_edge(self, name):
        """The die edge nearest the pin: N, S, E or W."""
        entry = self.pins[name]
        if entry["x"] is None:
            return None
        x0, y0, x1, y1 = self.die
        gaps = {"W": entry["x"] - x0, "E": x1 - entry["x"], "S": entry["y"] - y0, "N": y1 - entry["y"]}
        return min(gaps, key=gaps.get)


def area(layout, masters, names):
    total = 0.0
    for name in names:
        master = layout.components[name]["master"]
        if master not in masters:
            raise CheckError(f"{layout.path}: no LEF for {master}")
        width, height = masters[master]["size"]
        total += width * height
    return total


def standard_cells(layout, masters, physical=False):
    """Instances of core cells, without taps, fill and decaps unless asked."""
    cells = []
    for name, entry in layout.components.items():
        master = masters.get(entry["master"])
        if master is None:
            raise CheckError(f"{layout.path}: no LEF for {entry['master']}")
        if not master["class"].startswith("CORE"):
            continue
        if not physical and PHYSICAL_ONLY.match(entry["master"]):
            continue
        cells.append(name)
    return cells


def macros(layout, masters):
    return [name for name, entry in layout.components.items()
            if masters.get(entry["master"], {}).get("class", "").startswith("BLOCK")]


def read_ports(path, module):
    """Ports of a module in a structural netlist as (direction, name, high, low)."""
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                inside = words[1].split("(")[0] == module
                continue
            if words[:1] == ["endmodule"] and inside:
                break
            if not inside:
                continue
            match = declaration.match(line)
            if match:
                for name in match.group(4).split(","):
                    high = int(match.group(2)) if match.group(2) else None
                    low = int(match.group(3)) if match.group(3) else None
                    ports.append((match.group(1), name.strip().lstrip("\\"), high, low))
    if not ports:
        raise CheckError(f"{path}: no module {module} with ports")
    return ports


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Connectivity:
    """Pin and net lookups over a DEF, with pin directions from the LEF."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif inst == "PIN" and layout.pins.get(pin, {}).get("direction") == "INPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        name = self.layout.components[inst]["master"]
        if name not in self.masters:
            raise CheckError(f"{self.layout.path}: no LEF for {name}")
        return name, self.masters[name]

    def direction(self, inst, pin):
        return self.master(inst)[1]["pins"].get(pin)

    def port_net(self, port):
        net = self.net_of.get(("PIN", port))
        if net is None:
            raise CheckError(f"{self.layout.path}: port {port} is on no net")
        return net

    def clock_port(self, net):
        """The port that a clock net comes from, through buffers and gates."""
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return pin
            name, master = self.master(inst)
            inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
            if "CLK" in inputs:
                inputs = ["CLK"]
            elif master["class"].startswith("BLOCK") or len(inputs) != 1:
                return None
            net = self.net_of.get((inst, inputs[0]))
        return None


REPEATER = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDF")


def trace_chains(layout, masters, partition_chains=None):
    """Each chain from scan_in[i], as a dict with flops, length, inversion and clocks."""
    links = Connectivity(layout, masters)
    partition_chains = partition_chains or {}

    def scan_sinks(net, inverted, depth=0):
        sinks = []
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    sinks.append(("port", pin, pin, inverted))
                continue
            if links.direction(inst, pin) != "INPUT":
                continue
            name, master = links.master(inst)
            if SCAN_FLOP.match(name) and pin == "SI":
                sinks.append(("flop", inst, pin, inverted))
            elif name in partition_chains and pin.startswith("scan_in"):
                sinks.append(("partition", inst, pin, inverted))
            elif REPEATER.match(name) and depth < 16:
                outputs = [out for out, direction in master["pins"].items() if direction == "OUTPUT"]
                next_net = links.net_of.get((inst, outputs[0])) if len(outputs) == 1 else None
                if next_net is not None:
                    sinks += scan_sinks(next_net, inverted ^ name.startswith("INV"), depth + 1)
        return sinks

    chains = {}
    for port in sorted(layout.pins, key=natural_key):
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        index = int(match.group(1))
        chain = {"flops": [], "length": 0, "inverted": False, "clocks": set(), "end": None, "fault": None}
        chains[index] = chain
        net = links.port_net(port)
        seen = set()
        while chain["fault"] is None and chain["end"] is None:
            sinks = scan_sinks(net, chain["inverted"])
            if len(sinks) != 1:
                chain["fault"] = f"{len(sinks)} scan loads on net {net}"
                break
            kind, inst, pin, chain["inverted"] = sinks[0]
            if kind == "port":
                chain["end"] = inst
            elif inst in seen:
                chain["fault"] = f"loop at {inst}"
            elif kind == "flop":
                seen.add(inst)
                chain["flops"].append(inst)
                chain["length"] += 1
                chain["inverted"] ^= True
                chain["clocks"].add(links.clock_port(links.net_of.get((inst, "CLK"))))
                net = links.net_of.get((inst, "QN"))
            else:
                seen.add(inst)
                inner = partition_chains[links.master(inst)[0]][int(pin[len("scan_in["):-1])]
                if inner["fault"] or inner["end"] != pin.replace("scan_in", "scan_out"):
                    chain["fault"] = f"chain {pin} of {inst} is broken"
                    break
                chain["flops"].append(f"{inst}/{pin}")
                chain["length"] += inner["length"]
                chain["inverted"] ^= inner["inverted"]
                for clock in inner["clocks"]:
                    chain["clocks"].add(links.clock_port(links.net_of.get((inst, clock))) if clock else None)
                net = links.net_of.get((inst, inner["end"]))
            if net is None and chain["end"] is None and chain["fault"] is None:
                chain["fault"] = f"{inst} has no scan output net"
        if chain["end"] is not None and chain["end"] != f"scan_out[{index}]":
            chain["fault"] = f"ends at {chain['end']}"
    return chains


def cell_models(folder, work):
    """The kit's RVT models, with renamed copies for the SLVT and LVT masters."""
    sources = sorted(path for path in Path(folder).glob("*.v") if path.name != "dff.v")
    if not any(path.name.startswith("asap7sc7p5t_SEQ") for path in sources):
        raise CheckError(f"no sequential cell models in {folder}")
    models = [str(path) for path in sources]
    for flavour in ("SL", "L"):
        for path in sources:
            copy = work / f"{path.stem}_{flavour}.v"
            copy.write_text(RVT_SUFFIX.sub(f"_ASAP7_75t_{flavour}", path.read_text()))
            models.append(str(copy))
    return models


def simulate(simulator, files, top, log, timeout):
    """Runs the four-state simulator on a file list and returns what it printed."""
    if not simulator:
        raise CheckError("no simulator command: set SIM_RUN or give --simulator")
    listing = Path(log).with_suffix(".f")
    listing.write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")
    command = shlex.split(simulator) + ["-f", str(listing), "--top", top]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation of {top} ran past {timeout} s")
    Path(log).write_text(run.stdout)
    if run.returncode != 0:
        raise CheckError(f"simulator exit {run.returncode}, see {log}")
    return run.stdout
