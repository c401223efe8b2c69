#!/usr/bin/env python3
"""Proves registers' next states equal in two flat netlists, cone by cone.

Each register's D input is traced back to the register outputs, macro
outputs and input ports, in both netlists. Registers are matched by instance
name, cut points by their driver's instance and pin, so gate and net names
may differ. Each pair of cones is written as BLIF and handed to ABC's
combinational equivalence check (cec). scan_en and test_mode are held at 0,
so a scan flop's next state is its D input. A register is reported equal only
where ABC says the networks are equivalent; a difference, an ABC failure or
an unread answer counts as a miss, and the exit status is 1.

The lost-track plan decides its rewiring by simulation; this check proves the
edited netlist against the patched RTL's synthesis for the registers whose
cones the edit reached.
"""
import argparse
import fnmatch
import itertools
import os
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import CellLibrary, Netlist, NetlistError, Simulator  # noqa: E402

HELD_LOW = ("scan_en", "test_mode")
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


def register_name(instance):
    return instance


class Design:
    def __init__(self, path, library):
        self.netlist = Netlist(path, library)
        self.sim = Simulator(self.netlist, width=1)
        self.cells = library.cells
        self.registers = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is not None and cell["sequential"] and "D" in pins and "CLK" in pins:
                self.registers[name] = self.sim.resolve(pins["D"])

    def source_name(self, net):
        if net in CONSTANTS:
            return None
        if net in self.netlist.inputs:
            return "port_" + net
        driver = self.sim.driver.get(net)
        if driver is None:
            raise NetlistError(f"net {net} has no driver")
        instance, pin = driver
        return f"cut_{instance}/{pin}"

    def cone(self, net):
        """Gates of the cone of a net, in evaluation order, and its sources."""
        gates, sources, seen = [], set(), set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current is None or current in CONSTANTS:
                continue
            if expanded:
                gates.append(self.sim.driver[current])
                continue
            if current in seen:
                continue
            seen.add(current)
            driver = self.sim.driver.get(current)
            master = self.netlist.instances[driver[0]][0] if driver else None
            cell = self.cells.get(master) if master else None
            if current in self.netlist.inputs or cell is None or cell["sequential"] or \
                    cell["outputs"].get(driver[1]) is None:
                sources.add(current)
                continue
            stack.append((current, True))
            pins = self.netlist.instances[driver[0]][1]
            for pin in cell["inputs"]:
                if pin in pins:
                    stack.append((self.sim.resolve(pins[pin]), False))
        return gates, sources


def blif_name(text):
    return text.replace(" ", "_").replace("\\", "")


def write_cone(design, net, output, path, inputs, invert=False, fixed=None):
    """Writes the cone of net as a BLIF model with the given input names.

    fixed maps cut point names to constants; invert adds an inverter at the output."""
    fixed = fixed or {}
    gates, sources = design.cone(net)
    lines = [".model cone", ".inputs " + " ".join(inputs), ".outputs " + output]
    local = {}

    def name_of(n):
        n = design.sim.resolve(n)
        if n in CONSTANTS:
            return "const1" if CONSTANTS[n] else "const0"
        if n in sources:
            source = design.source_name(n)
            if source[len("port_"):] in HELD_LOW and source.startswith("port_"):
                return "const0"
            if blif_name(source) in fixed:
                return "const1" if fixed[blif_name(source)] else "const0"
            return blif_name(source)
        return local.setdefault(n, f"n{len(local)}")

    lines += [".names const0", ".names const1", "1"]
    done = set()
    for instance, pin in gates:
        if (instance, pin) in done:
            continue
        done.add((instance, pin))
        master, pins = design.netlist.instances[instance]
        cell = design.cells[master]
        used = [p for p in cell["inputs"] if p in pins]
        code = compile(cell["outputs"][pin], master, "eval")
        names = [name_of(pins[p]) for p in used]
        lines.append(".names " + " ".join(names + [name_of(pins[pin])]))
        for bits in itertools.product((0, 1), repeat=len(cell["inputs"])):
            values = dict(zip(cell["inputs"], bits))
            if any(values[p] for p in cell["inputs"] if p not in pins):
                continue
            if eval(code, {"v": [values[p] for p in cell["inputs"]], "M": 1}) & 1:
                lines.append("".join(str(values[p]) for p in used) + " 1")
    lines.append(f".names {name_of(net)} {output}")
    lines.append("0 1" if invert else "1 1")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


def cone_inputs(design, net):
    _, sources = design.cone(net)
    names = set()
    for source in sources:
        name = design.source_name(source)
        if name and not (name.startswith("port_") and name[len("port_"):] in HELD_LOW):
            names.add(blif_name(name))
    return names


def cec(gold_path, gate_path):
    """ABC's verdict: 'equal', 'differs' or 'undecided', and its answer."""
    result = subprocess.run(["yosys-abc", "-c", f"cec {gold_path} {gate_path}"],
                            capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    if result.returncode == 0 and "Networks are equivalent" in text:
        return "equal", text
    if "Networks are NOT EQUIVALENT" in text:
        return "differs", text
    return "undecided", text


class Prover:
    """Proves single nets of two netlists equal, for a plan that pairs them by simulation."""

    def __init__(self, gold_path, gate_path, library):
        self.gold, self.gate = Design(gold_path, library), Design(gate_path, library)
        self.work = Path(tempfile.mkdtemp(prefix="cone_check"))
        self.proofs = 0
        self.cache = {}

    def equal(self, gold_net, gate_net, invert=False, fixed=None):
        """True where the gate net equals the gold net (its complement with invert), with the
        gold netlist's cut points in fixed held at their constants."""
        fixed = fixed or {}
        key = (gold_net, gate_net, invert, tuple(sorted(fixed.items())))
        if key not in self.cache:
            gold_net, gate_net = self.gold.sim.resolve(gold_net), self.gate.sim.resolve(gate_net)
            inputs = sorted(cone_inputs(self.gold, gold_net) | cone_inputs(self.gate, gate_net))
            # the plan's lanes fork, so each process writes files of its own
            gold_path = self.work / f"gold{os.getpid()}.blif"
            gate_path = self.work / f"gate{os.getpid()}.blif"
            write_cone(self.gold, gold_net, "net", gold_path, inputs, fixed=fixed)
            write_cone(self.gate, gate_net, "net", gate_path, inputs, invert=invert)
            self.proofs += 1
            self.cache[key] = cec(gold_path, gate_path)[0] == "equal"
        return self.cache[key]

    def cut_name(self, instance, pin):
        return blif_name(f"cut_{instance}/{pin}")


def check(gold, gate, register, work):
    gold_net, gate_net = gold.registers[register], gate.registers[register]
    inputs = sorted(cone_inputs(gold, gold_net) | cone_inputs(gate, gate_net))
    gold_path, gate_path = work / "gold.blif", work / "gate.blif"
    write_cone(gold, gold_net, "next", gold_path, inputs)
    write_cone(gate, gate_net, "next", gate_path, inputs)
    verdict, text = cec(gold_path, gate_path)
    return verdict, len(inputs), text


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gold", help="the reference netlist, for example the patched RTL's synthesis")
    parser.add_argument("gate", help="the netlist to check, for example the edited layout's")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", nargs="+", default=[],
                        help="register instance names or shell patterns")
    parser.add_argument("--touched", nargs="+", default=[],
                        help="also every register whose cone in the checked netlist holds an instance "
                             "that matches one of these patterns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", help="file for the misses' counterexamples, which the plan reads as samples")
    args = parser.parse_args()

    library = CellLibrary(args.liberty)
    gold, gate = Design(args.gold, library), Design(args.gate, library)
    chosen = {name for name in gold.registers
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers)}
    if args.touched:
        touched = 0
        for name, net in gate.registers.items():
            gates, _ = gate.cone(net)
            if any(fnmatch.fnmatchcase(instance, pattern) for instance, _ in gates for pattern in args.touched):
                touched += 1
                chosen.add(name)
        print(f"cone_check: {touched} registers' cones hold a cell that matches {' '.join(args.touched)}")
    chosen = sorted(chosen)
    if not chosen:
        print("cone_check: no register matches", file=sys.stderr)
        return 1
    lines, misses, cases = [], 0, []
    with tempfile.TemporaryDirectory() as directory:
        work = Path(directory)
        for register in chosen:
            if register not in gate.registers or register not in gold.registers:
                lines.append(f"missing  {register}")
                misses += 1
                continue
            verdict, count, text = check(gold, gate, register, work)
            lines.append(f"{verdict:9s}{register}  ({count} cut points)")
            if verdict != "equal":
                misses += 1
                pattern = [line for line in text.splitlines() if line.startswith("Input pattern:")]
                if pattern:
                    cases.append(f"{register} " + pattern[0][len("Input pattern:"):].strip())
                else:
                    lines += ["    " + line for line in text.strip().splitlines()[-4:]]
    lines.append(f"{len(chosen) - misses} of {len(chosen)} registers' next states proved equal")
    if args.cases:
        Path(args.cases).write_text(
            "# Counterexamples of eco/cone_check.py, one a line: the register whose next state\n"
            "# differs, then the cut points' values (cut_INSTANCE/PIN or port_NAME) that show it.\n"
            + "".join(case + "\n" for case in cases))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-20:]))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
