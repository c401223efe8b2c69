#!/usr/bin/env python3
import argparse
import mmap
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.2, 25.0), "fast": (1.32, -40.0)}
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def fail(self, text):
        self.say(f"FAIL: {text}")
        self.failures.append(text)


# NETLIST

def netlist_ports(path):
    text = path.read_text()
    header = re.search(r"\bmodule\s+lyrebird\s*\((.*?)\);(.*?)(?=^\s*(?:wire|\w+\s+\S+\s*\())", text, re.S | re.M)
    if not header:
        return None
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header.group(2), re.M):
        for name in (item.strip() for item in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# LEF

def lef_abstract(path):
    pins = {}
    obstructions = {}
    size = None
    layers_seen = set()
    pin = None
    in_blockage = False
    layer = None
    for raw in path.read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set()}
            pins[words[1]] = pin
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_blockage = True
        elif keyword == "LAYER":
            layer = words[1]
            layers_seen.add(layer)
            if pin:
                pin["layers"].add(layer)
        elif keyword == "RECT" and in_blockage:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif keyword == "END" and len(words) > 1:
            if pin and words[1] == pin["name"]:
                pin = None
            elif words[1] == "lyrebird":
                in_blockage = False
        elif keyword == "END" and in_blockage:
            in_blockage = False
    return size, pins, obstructions, layers_seen


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attrs"][name] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, values)
            else:
                raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
        return node

    root = group("root", [])
    libraries = [node for node in root["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError("no single library group")
    return libraries[0]


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def liberty_pins(library):
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != ["lyrebird"]:
        raise ValueError("no single cell lyrebird")
    pins = {}
    pending = list(cells[0]["groups"])
    while pending:
        node = pending.pop()
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            pending.extend(node["groups"])
    return pins


def table_value(table, load):
    # Linear in load between the two nearest points, and beyond the ends, as a timer reads it.
    values = numbers(table["attrs"].get("values", []))
    if "index_1" not in table["attrs"]:
        return values[0]
    loads = numbers(table["attrs"]["index_1"])
    if len(loads) != len(values):
        raise ValueError("table of more than one dimension")
    upper = next((index for index, point in enumerate(loads) if point >= load), len(loads) - 1)
    upper = min(max(upper, 1), len(loads) - 1)
    lower = upper - 1
    share = (load - loads[lower]) / (loads[upper] - loads[lower])
    return values[lower] + share * (values[upper] - values[lower])


def liberty_arc(pins, port, clock, timing_type, transition):
    pin = pins.get(port)
    if pin is None:
        return None
    table_name = {"rise": "rise_constraint", "fall": "fall_constraint"}[transition]
    if timing_type in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
        table_name = {"rise": "cell_rise", "fall": "cell_fall"}[transition]
    for timing in pin["groups"]:
        if timing["kind"] != "timing":
            continue
        if timing["attrs"].get("timing_type") != timing_type:
            continue
        if timing_type.endswith("clock_tree_path"):
            related = port
        else:
            related = timing["attrs"].get("related_pin")
        if related != clock:
            continue
        for table in timing["groups"]:
            if table["kind"] == table_name:
                load = float(pin["attrs"].get("capacitance", 0.0))
                return table_value(table, load)
    return None


def liberty_port_arcs(pin):
    arcs = set()
    for timing in pin["groups"]:
        timing_type = timing["attrs"].get("timing_type", "")
        if timing["kind"] != "timing" or not re.match(r"(setup|hold)_|rising_edge|falling_edge", timing_type):
            continue
        for table in timing["groups"]:
            transition = {"rise_constraint": "rise", "fall_constraint": "fall",
                          "cell_rise": "rise", "cell_fall": "fall"}.get(table["kind"])
            if transition:
                arcs.add((timing["attrs"].get("related_pin"), timing_type, transition))
    return arcs


def flat_figures(path):
    figures = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        kind, port, clock, check, transition, value = line.split()
        figures.append((kind, port, clock, check, transition, float(value)))
    return figures


# SPEF

def spef_total(path):
    design = None
    nets = 0
    total = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
                total += float(line.split()[2])
    return design, nets, total


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of one variant.")
    parser.add_argument("views", type=Path)
    parser.add_argument("--work", type=Path, required=True, help="folder of the flat figures and the model SDC")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--rc-slow", type=float, required=True)
    parser.add_argument("--rc-fast", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()
    check = Check()
    views = args.views

    # PRESENCE
    names = ["lyrebird.gds", "lyrebird.v", "lyrebird_pg.v", "lyrebird.lef",
             "lyrebird_func.sdc", "lyrebird_scan_shift.sdc"]
    names += [f"lyrebird_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    present = set()
    for name in names:
        path = views / name
        if not path.is_file():
            check.fail(f"{name} is missing")
        elif path.stat().st_size == 0:
            check.fail(f"{name} is empty")
        else:
            present.add(name)

    # GDS
    if "lyrebird.gds" in present:
        with open(views / "lyrebird.gds", "rb") as stream, \
                mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
            if data[:4] != b"\x00\x06\x00\x02":
                check.fail("lyrebird.gds does not begin with a GDSII header")
            elif data.find(b"\x00\x0c\x06\x06lyrebird") < 0:
                check.fail("lyrebird.gds has no structure named lyrebird")
            else:
                check.say("lyrebird.gds: GDSII with the structure lyrebird")

    # NETLISTS
    ports = {}
    if "lyrebird.v" in present:
        ports = netlist_ports(views / "lyrebird.v") or {}
        if not ports:
            check.fail("lyrebird.v has no module lyrebird with ports")
        else:
            check.say(f"lyrebird.v: {len(ports)} port bits")
    if "lyrebird_pg.v" in present:
        powered = netlist_ports(views / "lyrebird_pg.v") or {}
        supplies = {name for name, direction in powered.items() if direction == "inout"}
        if supplies != {"VDD", "VSS"}:
            check.fail(f"lyrebird_pg.v has the supply ports {sorted(supplies)}, not VDD and VSS")
        signal_ports = {name: direction for name, direction in powered.items() if name not in supplies}
        if ports and signal_ports != ports:
            check.fail("lyrebird_pg.v and lyrebird.v differ in their signal ports")

    # ABSTRACT
    if "lyrebird.lef" in present:
        size, pins, obstructions, layers = lef_abstract(views / "lyrebird.lef")
        if size is None:
            check.fail("lyrebird.lef has no SIZE")
        missing = sorted(set(ports) - set(pins))
        if missing:
            check.fail(f"lyrebird.lef lacks {len(missing)} of the netlist's ports: {' '.join(missing[:8])}")
        extra = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL" and name not in ports)
        if ports and extra:
            check.fail(f"lyrebird.lef has {len(extra)} signal pins that the netlist lacks: {' '.join(extra[:8])}")
        turned = sorted(name for name in set(ports) & set(pins) if pins[name]["direction"] != ports[name])
        if turned:
            check.fail(f"lyrebird.lef gives {len(turned)} pins another direction than the netlist: {' '.join(turned[:8])}")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = pins.get(supply)
            if pin is None:
                check.fail(f"lyrebird.lef has no supply pin {supply}")
            elif pin["use"] != use or pin["layers"] != {"TopMetal1"}:
                check.fail(f"lyrebird.lef: {supply} is USE {pin['use']} on {sorted(pin['layers'])}, "
                           f"not USE {use} on TopMetal1 alone")
        if size:
            for layer in SIGNAL_LAYERS:
                whole = (0.0, 0.0, size[0], size[1])
                if whole not in obstructions.get(layer, []):
                    check.fail(f"lyrebird.lef does not block {layer} over the whole block")
        if "TopMetal2" in layers:
            check.fail("lyrebird.lef has shapes on TopMetal2")
        if size:
            check.say(f"lyrebird.lef: {size[0]} x {size[1]} um, {len(pins)} pins, "
                      f"blocked on {' '.join(sorted(obstructions))}")

    # CONSTRAINTS
    for mode in ("func", "scan_shift"):
        name = f"lyrebird_{mode}.sdc"
        source = args.constraints / name
        if name in present and (views / name).read_bytes() != source.read_bytes():
            check.fail(f"{name} differs from {source}")
    model_sdc = args.work / "model_func.sdc"
    if not model_sdc.is_file():
        check.fail(f"{model_sdc} is missing")
    elif re.search(r"^\s*(set_driving_cell|set_load)\b", model_sdc.read_text(), re.M):
        check.fail(f"{model_sdc} still sets a driving cell or a load")

    # PARASITICS
    totals = {}
    for corner in CORNERS:
        name = f"lyrebird_{corner}.spef"
        if name not in present:
            continue
        design, nets, total = spef_total(views / name)
        if design != "lyrebird" or nets == 0:
            check.fail(f"{name} names the design {design!r} and has {nets} nets")
            continue
        totals[corner] = (nets, total)
        check.say(f"{name}: {nets} nets, {total:.3f} pF in all")
    if "typ" in totals:
        for corner, factor in (("slow", args.rc_slow), ("fast", args.rc_fast)):
            if corner not in totals:
                continue
            if totals[corner][0] != totals["typ"][0]:
                check.fail(f"lyrebird_{corner}.spef has another net count than lyrebird_typ.spef")
            ratio = totals[corner][1] / totals["typ"][1]
            if abs(ratio - factor) > 1e-3:
                check.fail(f"lyrebird_{corner}.spef holds {ratio:.4f} times the typical capacitance, not {factor}")

    # TIMING MODELS
    check.say()
    check.say(f"Liberty against flat timing, tolerance {args.tolerance * 1000:.0f} ps")
    summary = []
    for corner in CORNERS:
        name = f"lyrebird_{corner}.lib"
        if name not in present:
            continue
        try:
            library = liberty_groups(views / name)
            pins = liberty_pins(library)
        except (ValueError, IndexError) as error:
            check.fail(f"{name} can't be read: {error}")
            continue
        voltage, temperature = CORNER_CONDITIONS[corner]
        if float(library["attrs"].get("nom_voltage", "nan")) != voltage or \
                float(library["attrs"].get("nom_temperature", "nan")) != temperature:
            check.fail(f"{name} is characterized at {library['attrs'].get('nom_voltage')} V and "
                       f"{library['attrs'].get('nom_temperature')} C, not {voltage} V and {temperature} C")
        missing = sorted(set(ports) - set(pins))
        if missing:
            check.fail(f"{name} lacks {len(missing)} of the netlist's ports: {' '.join(missing[:8])}")
        figures_path = args.work / f"flat_{corner}.txt"
        if not figures_path.is_file():
            check.fail(f"{figures_path} is missing")
            continue
        figures = flat_figures(figures_path)
        if not figures:
            check.fail(f"{figures_path} holds no figure")
            continue
        differences = {}
        for kind, port, clock, timing_check, transition, flat in figures:
            timing_type = re.sub(r"_(early|late)$", "", timing_check)
            model = liberty_arc(pins, port, clock, timing_type, transition)
            if model is None:
                check.fail(f"{name}: no {timing_type} {transition} arc of {port} to {clock}")
                continue
            if abs(model - flat) > args.tolerance:
                check.fail(f"{name}: {port} {timing_check} {transition} to {clock} is {model:.4f} ns, "
                           f"flat {flat:.4f} ns")
            group = {"input": timing_check.split("_")[0], "output": timing_check.split("_")[-1],
                     "clock": "insertion"}[kind]
            differences.setdefault(f"{kind} {group}", []).append((model - flat, port, transition, flat, model))
        compared = {}
        for kind, port, clock, timing_check, transition, flat in figures:
            if kind != "clock":
                compared.setdefault(port, set()).add((clock, re.sub(r"_(early|late)$", "", timing_check), transition))
        for port, arcs in sorted(compared.items()):
            if port in pins:
                for clock, timing_type, transition in sorted(liberty_port_arcs(pins[port]) - arcs):
                    check.fail(f"{name}: {port} has a {timing_type} {transition} arc to {clock} without a flat figure")
        for key, entries in sorted(differences.items()):
            difference, port, transition, flat, model = max(entries, key=lambda entry: abs(entry[0]))
            summary.append((corner, key, len(entries), port, transition, flat, model, difference))
    if summary:
        check.say(f"{'corner':6}  {'arcs':18}  {'count':>5}  {'worst port':16}  {'edge':4}  "
                  f"{'flat ns':>8}  {'lib ns':>8}  {'diff ps':>7}")
        for corner, key, count, port, transition, flat, model, difference in summary:
            check.say(f"{corner:6}  {key:18}  {count:5d}  {port:16}  {transition:4}  "
                      f"{flat:8.4f}  {model:8.4f}  {difference * 1000:7.2f}")

    check.say()
    if check.failures:
        check.say(f"hand-off check: {len(check.failures)} failures")
    else:
        check.say("hand-off check: passed")
    if args.report:
        args.report.write_text("\n".join(check.lines) + "\n")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
