#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/lyrebird/base"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
STDCELL_VERILOG = PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
LIBERTY = PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_VERILOG = PDK / "sg13g2_sram/verilog"
TESTBENCH = ROOT / "tb/scan_shift_tb.sv"

CLOCKS = ["clk_core", "clk_evt", "clk_ring"]
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_evt", "clk_ring"]
SHIFT_CASE = {"test_mode": 1, "scan_en": 1, "rst_core_n": 1, "rst_evt_n": 1, "rst_ring_n": 1}
CAPTURE_CASE = dict(SHIFT_CASE, scan_en=0)
DATA_INPUTS = ["evt_valid", "res_ready", "ring_in_valid"] + \
    [f"evt_data[{bit}]" for bit in range(32)] + [f"ring_in_data[{bit}]" for bit in range(32)]
FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|$)")

# Cone kinds beyond the three clock domains
MACRO = 1 << 3
CLOCK_AS_DATA = 1 << 4
UNDRIVEN = 1 << 5
KIND_NAMES = {1 << index: f"from {clock}" for index, clock in enumerate(CLOCKS)}
KIND_NAMES.update({MACRO: "from a macro output", CLOCK_AS_DATA: "from a clock net", UNDRIVEN: "from an undriven net"})


class CheckError(Exception):
    pass


# LIBERTY

LIB_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"\\]+)|([(){}:;,])', re.S)


def liberty_tokens(text):
    tokens = []
    position = 0
    while position < len(text):
        match = LIB_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"Liberty: cannot read near offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(match.group(1)[1:-1])
        elif match.group(2) is not None or match.group(3) is not None:
            tokens.append(match.group(2) or match.group(3))
    return tokens


def liberty_group(tokens, index):
    attributes = {}
    groups = []
    while True:
        if index >= len(tokens):
            raise CheckError("Liberty: file ends inside a group")
        name = tokens[index]
        if name == "}":
            return attributes, groups, index + 1
        index += 1
        if tokens[index] == ":":
            value = []
            index += 1
            while tokens[index] != ";":
                value.append(tokens[index])
                index += 1
            attributes[name] = " ".join(value)
            index += 1
        elif tokens[index] == "(":
            arguments = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                sub_attributes, sub_groups, index = liberty_group(tokens, index + 1)
                groups.append((name, arguments, sub_attributes, sub_groups))
            else:
                attributes[name] = arguments
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise CheckError(f"Liberty: unexpected token {tokens[index]!r} after {name!r}")


EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def boolean_expression(text, names):
    """Liberty function to a Python expression over x[i], with M the all-ones word."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"Liberty: cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    stream = {"index": 0}

    def peek():
        return tokens[stream["index"]] if stream["index"] < len(tokens) else None

    def take():
        stream["index"] += 1
        return tokens[stream["index"] - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise CheckError(f"Liberty: unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token in names:
            result = f"x[{names.index(token)}]"
        else:
            raise CheckError(f"Liberty: unknown name {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    result = disjunction()
    if peek() is not None:
        raise CheckError(f"Liberty: trailing tokens in {text!r}")
    return result


class Function:
    """A Boolean function of named pins, bit-parallel and as a truth table."""

    def __init__(self, text, names):
        self.text = text
        self.names = list(names)
        self.evaluate = eval(f"lambda x, M: {boolean_expression(text, self.names)}")
        self.table = 0
        for assignment in range(1 << len(self.names)):
            inputs = [(assignment >> bit) & 1 for bit in range(len(self.names))]
            self.table |= (self.evaluate(inputs, 1) & 1) << assignment
        self.cache = {}

    def under(self, constants):
        """Output constant (or None) and the inputs it still depends on, given some inputs constant."""
        key = tuple(constants)
        if key in self.cache:
            return self.cache[key]
        free = [bit for bit, value in enumerate(constants) if value is None]
        fixed = sum(value << bit for bit, value in enumerate(constants) if value)
        outputs = set()
        depends = set()
        for choice in range(1 << len(free)):
            assignment = fixed
            for position, bit in enumerate(free):
                if (choice >> position) & 1:
                    assignment |= 1 << bit
            value = (self.table >> assignment) & 1
            outputs.add(value)
            for bit in free:
                if value != (self.table >> (assignment ^ (1 << bit))) & 1:
                    depends.add(bit)
        result = (outputs.pop() if len(outputs) == 1 else None, sorted(depends))
        self.cache[key] = result
        return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}         # pin -> Function, or "IQ"/"IQN" for flop outputs
        self.kind = "none"        # comb, flop, gate, storage, none
        self.clock_pin = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.enable_pins = []


def read_liberty(path):
    if not path.is_file():
        raise CheckError(f"Liberty file {path} not found")
    tokens = liberty_tokens(path.read_text())
    if tokens[:1] != ["library"]:
        raise CheckError(f"{path} is no Liberty library")
    index = tokens.index("{")
    _, groups, _ = liberty_group(tokens, index + 1)
    cells = {}
    for group, arguments, attributes, subgroups in groups:
        if group != "cell":
            continue
        cell = Cell(arguments[0])
        pins = {}
        for sub, sub_arguments, sub_attributes, _ in subgroups:
            if sub == "pin":
                for pin in sub_arguments:
                    pins[pin] = sub_attributes
        for pin, pin_attributes in pins.items():
            direction = pin_attributes.get("direction")
            if direction == "input":
                cell.inputs.append(pin)
                if pin_attributes.get("clock") == "true" or pin_attributes.get("clock_gate_clock_pin") == "true":
                    cell.clock_pin = pin
                if pin_attributes.get("clock_gate_enable_pin") == "true" or pin_attributes.get("clock_gate_test_pin") == "true":
                    cell.enable_pins.append(pin)
        storage = [sub for sub in subgroups if sub[0] in ("ff", "latch", "statetable")]
        if "clock_gating_integrated_cell" in attributes:
            cell.kind = "gate"
            if not cell.clock_pin or not cell.enable_pins:
                raise CheckError(f"Liberty: clock gate {cell.name} has no clock or enable pin")
        elif any(sub[0] == "ff" for sub in storage):
            cell.kind = "flop"
            ff = next(sub for sub in storage if sub[0] == "ff")
            data_pins = [pin for pin in cell.inputs if pin != cell.clock_pin]
            cell.next_state = Function(ff[2]["next_state"], data_pins)
            if ff[2].get("clocked_on") != cell.clock_pin:
                raise CheckError(f"Liberty: flop {cell.name} is not clocked on the rising edge of {cell.clock_pin}")
            if "clear" in ff[2]:
                cell.clear = Function(ff[2]["clear"], data_pins)
            if "preset" in ff[2]:
                cell.preset = Function(ff[2]["preset"], data_pins)
        elif storage:
            cell.kind = "storage"
        for pin, pin_attributes in pins.items():
            if pin_attributes.get("direction") != "output":
                continue
            function = pin_attributes.get("function")
            if cell.kind == "flop":
                internal = ff[1]
                if function == internal[0]:
                    cell.outputs[pin] = "IQ"
                elif len(internal) > 1 and function == internal[1]:
                    cell.outputs[pin] = "IQN"
                else:
                    raise CheckError(f"Liberty: flop output {cell.name}/{pin} is {function}")
            elif cell.kind == "comb" or cell.kind == "none":
                if function is None:
                    raise CheckError(f"Liberty: output {cell.name}/{pin} has no function")
                cell.outputs[pin] = Function(function, cell.inputs)
                cell.kind = "comb"
            else:
                cell.outputs[pin] = None
        cells[cell.name] = cell
    return cells


def read_macro_models(names):
    """Pin directions and widths of SRAM macros, from the kit's models."""
    macros = {}
    for name in names:
        path = SRAM_VERILOG / f"{name}.v"
        if not path.is_file():
            raise CheckError(f"no model {path} for macro {name}")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        pins = {}
        for direction, msb, lsb, pin in re.findall(r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text):
            width = int(msb) - int(lsb) + 1 if msb else 1
            pins[pin] = (direction, width)
        if not any(direction == "output" for direction, _ in pins.values()):
            raise CheckError(f"cannot read the pins of macro model {path}")
        macros[name] = pins
    return macros


# NETLIST

V_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[()\[\]{},;.=:\#])
""", re.X | re.S)


class Netlist:
    def __init__(self):
        self.net_ids = {}
        self.net_names = []
        self.net_text = []
        self.parent = []
        self.ports = {}             # bit name -> direction
        self.buses = {}             # name -> (msb, lsb)
        self.instances = []         # (name, cell, {pin: net})
        self.instance_text = []     # name as written

    def net(self, name, text=None):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
            self.net_text.append(text or name)
            self.parent.append(len(self.parent))
        return self.net_ids[name]

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net


def netlist_tokens(text):
    position = 0
    for match in V_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "skip":
            yield kind, match.group()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")


def read_netlist(path, cells, macro_pins_of):
    if not path.is_file():
        raise CheckError(f"netlist {path} not found")
    tokens = netlist_tokens(path.read_text())
    netlist = Netlist()
    netlist.net("1'b0")
    netlist.net("1'b1")
    lookahead = []

    def take():
        if lookahead:
            return lookahead.pop()
        try:
            return next(tokens)
        except StopIteration:
            raise CheckError("netlist ends inside a statement")

    def peek():
        token = take()
        lookahead.append(token)
        return token

    def expect(value):
        token = take()
        if token[1] != value:
            raise CheckError(f"netlist: expected {value!r}, read {token[1]!r}")

    def identifier():
        kind, value = take()
        if kind == "escaped":
            return value[1:], value + " "
        if kind == "name":
            return value, value
        raise CheckError(f"netlist: expected a name, read {value!r}")

    def range_or_none():
        if peek()[1] != "[":
            return None
        take()
        msb = int(take()[1])
        if peek()[1] == ":":
            take()
            lsb = int(take()[1])
        else:
            lsb = None
        expect("]")
        return msb, lsb

    def bits(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def reference():
        kind, value = peek()
        if kind == "number":
            take()
            match = re.fullmatch(r"(\d+)'[bB]([01]+)", value)
            if not match or len(match.group(2)) != int(match.group(1)):
                raise CheckError(f"netlist: unsupported constant {value}")
            return [netlist.net_ids["1'b" + digit] for digit in match.group(2)]
        if value == "{":
            take()
            nets = []
            while True:
                nets.extend(reference())
                if take()[1] == "}":
                    return nets
        name, text = identifier()
        select = range_or_none()
        if select is None:
            if name in netlist.buses:
                msb, lsb = netlist.buses[name]
                return [netlist.net(f"{name}[{bit}]") for bit in bits(msb, lsb)]
            return [netlist.net(name, text)]
        msb, lsb = select
        if lsb is None:
            return [netlist.net(f"{name}[{msb}]")]
        return [netlist.net(f"{name}[{bit}]") for bit in bits(msb, lsb)]

    kind, value = take()
    if value != "module":
        raise CheckError(f"netlist: expected 'module', read {value!r}")
    netlist.module, _ = identifier()
    while take()[1] != ";":
        pass

    while True:
        kind, value = take()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            select = range_or_none()
            while True:
                name, text = identifier()
                if select is not None:
                    netlist.buses[name] = (select[0], select[1])
                    names = [f"{name}[{bit}]" for bit in bits(select[0], select[1])]
                else:
                    names = [name]
                for bit_name in names:
                    netlist.net(bit_name, text if select is None else None)
                    if value != "wire":
                        netlist.ports[bit_name] = value
                separator = take()[1]
                if separator == ";":
                    break
            continue
        if value == "assign":
            left = reference()
            expect("=")
            right = reference()
            expect(";")
            if len(left) != len(right):
                raise CheckError("netlist: assign of unequal widths")
            for target, source in zip(left, right):
                netlist.parent[netlist.find(target)] = netlist.find(source)
            continue
        if kind not in ("name", "escaped"):
            raise CheckError(f"netlist: unexpected {value!r}")
        cell_name = value.lstrip("\\")
        if peek()[1] == "#":
            raise CheckError(f"netlist: parameterized instance of {cell_name} is not supported")
        instance, instance_text = identifier()
        expect("(")
        connections = {}
        pin_widths = macro_pins_of.get(cell_name)
        if cell_name not in cells and pin_widths is None:
            raise CheckError(f"netlist: cell {cell_name} of {instance} has no Liberty or macro model")
        if peek()[1] != ")":
            while True:
                expect(".")
                pin, _ = identifier()
                expect("(")
                nets = [] if peek()[1] == ")" else reference()
                expect(")")
                if pin_widths is not None and pin in pin_widths:
                    width = pin_widths[pin][1]
                    if nets and len(nets) != width:
                        raise CheckError(f"netlist: {instance}/{pin} has {len(nets)} bits, the macro {width}")
                    for offset, net in enumerate(nets):
                        connections[f"{pin}[{width - 1 - offset}]" if width > 1 else pin] = net
                elif len(nets) == 1:
                    connections[pin] = nets[0]
                elif nets:
                    raise CheckError(f"netlist: {instance}/{pin} is connected to {len(nets)} bits")
                if take()[1] == ")":
                    break
        expect(";")
        netlist.instances.append((instance, cell_name, connections))
        netlist.instance_text.append(instance_text)
    for kind, value in tokens:
        raise CheckError(f"netlist: {value!r} after the first module; only a flat netlist is read")
    return netlist


# DESIGN GRAPH

class Design:
    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        count = len(netlist.net_names)
        find = netlist.find
        self.driver = [None] * count
        self.port_of = {}
        self.output_ports = {}
        self.instance_index = {}
        zero, one = find(netlist.net_ids["1'b0"]), find(netlist.net_ids["1'b1"])
        self.driver[zero] = ("const", 0)
        self.driver[one] = ("const", 1)

        def drive(net, source):
            if self.driver[net] is not None and self.driver[net] != source:
                raise CheckError(f"net {netlist.net_names[net]} has two drivers: {self.describe(self.driver[net])} and {self.describe(source)}")
            self.driver[net] = source

        for name, direction in netlist.ports.items():
            net = find(netlist.net_ids[name])
            if direction == "input":
                drive(net, ("port", name))
                self.port_of[name] = net
            elif direction == "output":
                self.output_ports[name] = net
            else:
                raise CheckError(f"inout port {name} is not supported")

        self.connections = []
        for index, (name, cell_name, connections) in enumerate(netlist.instances):
            self.instance_index[name] = index
            resolved = {pin: find(net) for pin, net in connections.items()}
            self.connections.append(resolved)
            if cell_name in macros:
                for pin, net in resolved.items():
                    base = pin.split("[")[0]
                    if base not in macros[cell_name]:
                        raise CheckError(f"{name}: macro {cell_name} has no pin {base}")
                    if macros[cell_name][base][0] == "output":
                        drive(net, ("pin", index, pin))
                continue
            cell = cells[cell_name]
            for pin, net in resolved.items():
                if pin in cell.outputs:
                    drive(net, ("pin", index, pin))
                elif pin not in cell.inputs:
                    raise CheckError(f"{name}: cell {cell_name} has no signal pin {pin}")

    def name(self, index):
        return self.netlist.instances[index][0]

    def cell_of(self, index):
        return self.netlist.instances[index][1]

    def describe(self, source):
        if source is None:
            return "nothing"
        if source[0] == "pin":
            return f"{self.cell_of(source[1])} {self.name(source[1])}/{source[2]}"
        return f"{source[0]} {source[1]}"

    def cell_kind(self, index):
        cell_name = self.cell_of(index)
        if cell_name in self.macros:
            return "macro"
        return self.cells[cell_name].kind

    def buffer_step(self, index):
        """Input net and inversion if the instance is a buffer or an inverter, else None."""
        cell = self.cells.get(self.cell_of(index))
        if cell is None or cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        function = next(iter(cell.outputs.values()))
        net = self.connections[index].get(cell.inputs[0])
        if net is None:
            return None
        if function.table == 0b10:
            return net, 0
        if function.table == 0b01:
            return net, 1
        return None

    def trace_back(self, net):
        """Follow a net back through buffers and inverters to its source."""
        inversion = 0
        for _ in range(256):
            source = self.driver[net]
            if source is None or source[0] != "pin":
                return source, inversion
            step = self.buffer_step(source[1])
            if step is None:
                return source, inversion
            net, flip = step
            inversion ^= flip
        raise CheckError(f"buffer loop at net {self.netlist.net_names[net]}")


# CLOCKS AND CHAINS

def trace_clock(design, index):
    """Clock port, clock gates on the way and inversion behind a sequential pin."""
    cell = design.cells.get(design.cell_of(index))
    pin = cell.clock_pin if cell else "A_CLK"
    net = design.connections[index].get(pin)
    if net is None:
        return None, [], 0, f"{pin} is open"
    gates = []
    inversion = 0
    for _ in range(64):
        source, flip = design.trace_back(net)
        inversion ^= flip
        if source is None:
            return None, gates, inversion, "clock net is undriven"
        if source[0] == "port":
            return source[1], gates, inversion, None
        if source[0] == "pin" and design.cell_kind(source[1]) == "gate":
            gate = source[1]
            gates.append(gate)
            net = design.connections[gate].get(design.cells[design.cell_of(gate)].clock_pin)
            if net is None:
                return None, gates, inversion, f"clock gate {design.name(gate)} has no clock"
            continue
        return None, gates, inversion, f"clock comes from {design.describe(source)}"
    return None, gates, inversion, "clock path too deep"


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []       # from scan_in to scan_out
        self.inversion = []   # inversion into each flop's scan input, from the element before
        self.out_inversion = 0
        self.clock = None


def trace_chains(design, errors):
    scan_flops = set()
    for index in range(len(design.netlist.instances)):
        cell = design.cells.get(design.cell_of(index))
        if cell is not None and cell.kind == "flop" and "SCD" in cell.inputs and "SCE" in cell.inputs:
            scan_flops.add(index)

    chains = []
    owner = {}
    for chain_index in range(len(CHAIN_CLOCKS)):
        chain = Chain(chain_index)
        port = f"scan_out[{chain_index}]"
        if port not in design.output_ports:
            errors.append(f"chain {chain_index}: the netlist has no port {port}")
            chains.append(None)
            continue
        source, inversion = design.trace_back(design.output_ports[port])
        chain.out_inversion = inversion
        flops = []
        inversions = []
        broken = None
        while True:
            if source is None:
                broken = "undriven"
                break
            if source[0] == "port":
                if source[1] != f"scan_in[{chain_index}]":
                    broken = f"reaches port {source[1]}"
                break
            if source[0] != "pin" or source[1] not in scan_flops:
                broken = f"driven by {design.describe(source)}"
                break
            flop = source[1]
            if flop in owner:
                broken = f"runs into {design.name(flop)} of chain {owner[flop]}"
                break
            owner[flop] = chain_index
            if design.cells[design.cell_of(flop)].outputs[source[2]] == "IQN":
                inversion ^= 1
            if flops:
                inversions.append(inversion)
            else:
                chain.out_inversion = inversion
            flops.append(flop)
            scan_input = design.connections[flop].get("SCD")
            if scan_input is None:
                broken = f"{design.name(flop)}/SCD is open"
                break
            source, inversion = design.trace_back(scan_input)
        if broken:
            where = design.name(flops[-1]) + "/SCD" if flops else port
            errors.append(f"chain {chain_index} is broken at {where}: {broken}")
            chains.append(None)
            continue
        inversions.append(inversion)
        chain.flops = flops[::-1]
        chain.inversion = inversions[::-1]
        chains.append(chain)

    orphans = sorted(scan_flops - set(owner))
    if orphans:
        names = ", ".join(design.name(flop) for flop in orphans[:5])
        errors.append(f"{len(orphans)} scan flops are on no chain, among them {names}")
    return chains, scan_flops


def read_chain_list(path):
    if not path.is_file():
        raise CheckError(f"chain list {path} not found")
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
        entries = listed.setdefault(chain, [])
        if position != len(entries):
            raise CheckError(f"{path}:{number}: position {position} out of order")
        entries.append((clock, instance.replace("\\", "")))
    return listed


# CASE ANALYSIS

class Cones:
    """Constants and source kinds of every net under one setting of the test ports."""

    def __init__(self, design, case, domain_of):
        self.design = design
        count = len(design.netlist.net_names)
        self.constant = [None] * count
        self.kinds = [0] * count
        self.order = []
        netlist = design.netlist
        for net in range(count):
            if netlist.find(net) != net:
                continue
            source = design.driver[net]
            if source is None:
                self.kinds[net] = UNDRIVEN
            elif source[0] == "const":
                self.constant[net] = source[1]
            elif source[0] == "port":
                if source[1] in case:
                    self.constant[net] = case[source[1]]
                elif source[1] in CLOCKS:
                    self.kinds[net] = CLOCK_AS_DATA
            else:
                kind = design.cell_kind(source[1])
                if kind == "macro":
                    self.kinds[net] = MACRO
                elif kind == "flop":
                    self.kinds[net] = 1 << CLOCKS.index(domain_of[source[1]]) if source[1] in domain_of else UNDRIVEN
                elif kind == "gate":
                    self.kinds[net] = CLOCK_AS_DATA
                elif kind != "comb":
                    self.kinds[net] = UNDRIVEN

        # Combinational cells in topological order
        waiting = {}
        users = {}
        ready = []
        for index in range(len(netlist.instances)):
            if design.cell_kind(index) != "comb":
                continue
            cell = design.cells[design.cell_of(index)]
            connections = design.connections[index]
            pending = 0
            for pin in cell.inputs:
                net = connections.get(pin)
                if net is None:
                    continue
                source = design.driver[net]
                if source is not None and source[0] == "pin" and design.cell_kind(source[1]) == "comb":
                    pending += 1
                    users.setdefault(net, []).append(index)
            waiting[index] = pending
            if pending == 0:
                ready.append(index)
        while ready:
            index = ready.pop()
            self.order.append(index)
            cell = design.cells[design.cell_of(index)]
            connections = design.connections[index]
            inputs = [connections.get(pin) for pin in cell.inputs]
            for pin, function in cell.outputs.items():
                net = connections.get(pin)
                if net is None:
                    continue
                self.constant[net], self.kinds[net] = self.combine(function, inputs)
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        stuck = [index for index, pending in waiting.items() if pending > 0]
        if stuck:
            raise CheckError(f"combinational loop through {len(stuck)} cells, among them {design.name(stuck[0])}")

    def combine(self, function, inputs):
        constants = [self.constant[net] if net is not None else None for net in inputs]
        value, depends = function.under(constants)
        if value is not None:
            return value, 0
        kinds = 0
        for bit in depends:
            net = inputs[bit]
            kinds |= self.kinds[net] if net is not None else UNDRIVEN
        return None, kinds

    def pin_function(self, index, function):
        connections = self.design.connections[index]
        return self.combine(function, [connections.get(pin) for pin in function.names])

    def gate_enable(self, gate):
        connections = self.design.connections[gate]
        cell = self.design.cells[self.design.cell_of(gate)]
        values = [self.constant[connections[pin]] if pin in connections else 0 for pin in cell.enable_pins]
        if 1 in values:
            return 1, 0
        kinds = 0
        for pin, value in zip(cell.enable_pins, values):
            if value is None:
                kinds |= self.kinds[connections[pin]]
        return (0, 0) if kinds == 0 and all(value == 0 for value in values) else (None, kinds)


# SIMULATION BUILD

# The kit's sequential primitives, rewritten with nonblocking assignments. As
# tables, Verilator updates a flop's output within the clock's own time step,
# so a flop behind a clock gate or a deeper clock buffer took its neighbour's
# new value and chains came out short. The notifier and xcr inputs only carry
# timing-check X, which a two-state simulator drops anyway.
PRIMITIVE_MODELS = {
    "ihp_dff_r": """module ihp_dff_r_model (output reg q, input v, input clk, input d, input r, input xcr);
    always @(posedge clk or posedge r)
        if (r) q <= 1'b0;
        else q <= d;
endmodule
""",
    "ihp_dff_sr_1": """module ihp_dff_sr_1_model (output reg q, input v, input clk, input d, input s, input r, input xcr);
    always @(posedge clk or posedge s or posedge r)
        if (s) q <= 1'b1;
        else if (r) q <= 1'b0;
        else q <= d;
endmodule
""",
    "ihp_latch": """module ihp_latch_model (output reg q, input v, input clk, input d);
    always @(clk or d)
        if (clk) q <= d;
endmodule
""",
    "ihp_latch_r": """module ihp_latch_r_model (output reg q, input v, input clk, input d, input r);
    always @(clk or d or r)
        if (r) q <= 1'b0;
        else if (clk) q <= d;
endmodule
""",
    "ihp_mux2": """module ihp_mux2_model (output z, input a, input b, input s);
    assign z = s ? b : a;
endmodule
""",
    "ihp_mux4": """module ihp_mux4_model (output z, input a, input b, input c, input d, input s0, input s1);
    assign z = s1 ? (s0 ? d : c) : (s0 ? b : a);
endmodule
""",
}


def cell_models(work):
    """The kit's cell models as Verilator can run them.

    Verilator ignores $setuphold, so the delayed_* copies of the pins that the
    models read would stay undriven and every flop would hold: the pins are
    read directly. The primitives become the modules above.
    """
    if not STDCELL_VERILOG.is_file():
        raise CheckError(f"cell model {STDCELL_VERILOG} not found")
    text = STDCELL_VERILOG.read_text()
    if "delayed_" not in text:
        raise CheckError(f"{STDCELL_VERILOG} no longer names delayed_* nets; review the substitution")
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    used = set(re.findall(r"^\s*(ihp_\w+)\s*\(", text, re.M))
    unknown = used - set(PRIMITIVE_MODELS)
    if unknown:
        raise CheckError(f"{STDCELL_VERILOG} uses primitives without a model here: {', '.join(sorted(unknown))}")
    count = iter(range(1 << 20))
    text = re.sub(r"^(\s*)(ihp_\w+)\s*\(", lambda match: f"{match.group(1)}{match.group(2)}_model u_{match.group(2)}_{next(count)} (", text, flags=re.M)
    patched = work / "sg13g2_stdcell_functional.v"
    patched.write_text(text + "\n" + "".join(PRIMITIVE_MODELS[name] for name in sorted(used)))
    return [patched]


def macro_sources(names):
    sources = []
    for name in names:
        sources.append(SRAM_VERILOG / f"{name}.v")
        text = (SRAM_VERILOG / f"{name}.v").read_text()
        for path in sorted(SRAM_VERILOG.glob("*.v")):
            defined = re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
            if any(re.search(rf"^\s*{module}\b", text, re.M) for module in defined if module != name):
                if path not in sources:
                    sources.append(path)
    return sources


def build_simulator(work, objects, netlist_path, macro_names, threads):
    sources = cell_models(work) + macro_sources(macro_names) + [netlist_path, TESTBENCH]
    flags = ["--binary", "--timing", "-DFUNCTIONAL", "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
             "--x-initial", "unique", "--x-assign", "unique",
             "-j", str(threads), "--build-jobs", str(threads), "-CFLAGS", "-O0"]
    digest = hashlib.sha256(" ".join(flags).encode())
    for path in sources:
        digest.update(path.read_bytes())
    build = objects / f"obj_{digest.hexdigest()[:16]}"
    binary = build / "scan_shift_sim"
    if binary.is_file():
        print(f"simulator: reusing {binary}")
        return binary, 0.0
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", *flags, "-Mdir", str(build), "-o", "scan_shift_sim", *map(str, sources)]
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    start = time.time()
    log = work / "verilator_build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        tail = log.read_text().splitlines()[-15:]
        raise CheckError("Verilator build failed, see " + str(log) + "\n  " + "\n  ".join(tail))
    return binary, time.time() - start


def run_simulator(binary, vectors, results, seed, cycles):
    command = [str(binary), f"+vectors={vectors}", f"+results={results}",
               f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"simulation with seed {seed} failed: {result.stdout[-500:]}{result.stderr[-500:]}")
    lines = results.read_text().splitlines()
    if not lines or lines[-1] != f"END {cycles}" or len(lines) != cycles + 1:
        raise CheckError(f"simulation with seed {seed} wrote {len(lines)} lines, expected {cycles} cycles and END")
    words = []
    for number, line in enumerate(lines[:-1]):
        if not re.fullmatch(r"[01xXzZ]{8}", line):
            raise CheckError(f"simulation cycle {number}: cannot read scan_out {line!r}")
        words.append(line)
    return words


# PATTERNS

class Patterns:
    """Tester cycles and the scan_out bit expected in each (None where not known)."""

    def __init__(self, chains):
        self.chains = chains
        self.lines = []
        self.expected = []
        self.phase = []
        self.source = []
        self.state = [[None] * len(chain.flops) for chain in chains]
        self.origin = [[None] * len(chain.flops) for chain in chains]

    def captured(self, chain_index, values):
        self.state[chain_index][:] = values
        self.origin[chain_index][:] = self.chains[chain_index].flops

    def cycle(self, pulses, scan_en, bits, data, phase):
        expected = []
        for chain, state in zip(self.chains, self.state):
            last = state[-1]
            expected.append(None if last is None else last ^ chain.out_inversion)
        self.expected.append(expected)
        self.source.append([origin[-1] for origin in self.origin])
        self.phase.append(phase)
        control = sum(1 << CLOCKS.index(clock) for clock in pulses)
        control |= scan_en << 3 | 1 << 4 | 0b111 << 5
        control |= data.get("evt_valid", 0) << 8 | data.get("res_ready", 0) << 9 | data.get("ring_in_valid", 0) << 10
        scan_word = sum(bit << index for index, bit in enumerate(bits))
        evt_word = sum(data.get(f"evt_data[{bit}]", 0) << bit for bit in range(32))
        ring_word = sum(data.get(f"ring_in_data[{bit}]", 0) << bit for bit in range(32))
        self.lines.append(f"{control:04x} {scan_word:02x} {evt_word:08x} {ring_word:08x}")
        if scan_en:
            for index, (chain, state) in enumerate(zip(self.chains, self.state)):
                if chain.clock not in pulses:
                    continue
                origin = self.origin[index]
                origin[:] = [None] + origin[:-1]
                if not any(chain.inversion):
                    state[:] = [bits[index]] + state[:-1]
                    continue
                value = bits[index]
                for position in range(len(state)):
                    carried = value if value is None else value ^ chain.inversion[position]
                    value, state[position] = state[position], carried


def capture_model(design, cones, flops, domain_of, gates_of, loads, data, pulse_masks, mask_all):
    """Flop states after the capture pulse, bit-parallel over the patterns."""
    values = [0] * len(design.netlist.net_names)
    for name, net in design.port_of.items():
        if name in CAPTURE_CASE:
            values[net] = mask_all if CAPTURE_CASE[name] else 0
        elif name in data:
            values[net] = data[name]
    for net, constant in enumerate(cones.constant):
        if constant is not None and design.driver[net] is not None and design.driver[net][0] == "const":
            values[net] = mask_all if constant else 0
    for flop in flops:
        connections = design.connections[flop]
        cell = design.cells[design.cell_of(flop)]
        for pin, kind in cell.outputs.items():
            if pin in connections:
                values[connections[pin]] = loads[flop] if kind == "IQ" else mask_all ^ loads[flop]
    for index in cones.order:
        cell = design.cells[design.cell_of(index)]
        connections = design.connections[index]
        inputs = [values[connections[pin]] if pin in connections else 0 for pin in cell.inputs]
        for pin, function in cell.outputs.items():
            if pin in connections:
                values[connections[pin]] = function.evaluate(inputs, mask_all)

    following = {}
    for flop in flops:
        cell = design.cells[design.cell_of(flop)]
        connections = design.connections[flop]

        def pins(function):
            return [values[connections[pin]] if pin in connections else 0 for pin in function.names]

        enabled = pulse_masks[domain_of[flop]]
        for gate in gates_of[flop]:
            gate_cell = design.cells[design.cell_of(gate)]
            gate_enable = 0
            for pin in gate_cell.enable_pins:
                if pin in design.connections[gate]:
                    gate_enable |= values[design.connections[gate][pin]]
            enabled &= gate_enable
        captured = cell.next_state.evaluate(pins(cell.next_state), mask_all)
        state = (captured & enabled) | (loads[flop] & ~enabled & mask_all)
        if cell.clear:
            state &= ~cell.clear.evaluate(pins(cell.clear), mask_all)
        if cell.preset:
            state |= cell.preset.evaluate(pins(cell.preset), mask_all)
        following[flop] = state & mask_all
    return following


# CHECK

def check(args, simulate=True):
    errors = []
    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist)
    chain_path = Path(args.chains) if args.chains else netlist_path.parent / "scan_chains.txt"

    cells = read_liberty(LIBERTY)
    macro_names = sorted({match for match in re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_path.read_text() if netlist_path.is_file() else "", re.M)})
    macros = read_macro_models(macro_names)
    netlist = read_netlist(netlist_path, cells, macros)
    design = Design(netlist, cells, macros)
    macro_count = sum(1 for entry in netlist.instances if entry[1] in macros)
    print(f"netlist: {netlist_path}, {len(netlist.instances)} instances, {macro_count} macros, read in {time.time() - start:.1f} s")

    for name in list(SHIFT_CASE) + CLOCKS + DATA_INPUTS:
        if name not in design.port_of:
            errors.append(f"input port {name} is missing from the netlist")
    for name in design.port_of:
        if name not in SHIFT_CASE and name not in CLOCKS and name not in DATA_INPUTS and not name.startswith("scan_in["):
            errors.append(f"input port {name} is unknown to the testbench")

    # Storage and clocks
    domain_of = {}
    gates_of = {}
    for index in range(len(netlist.instances)):
        kind = design.cell_kind(index)
        if kind == "storage":
            errors.append(f"{design.name(index)} ({design.cell_of(index)}) is storage outside the scan chains")
        if kind not in ("flop", "macro"):
            continue
        port, gates, inversion, problem = trace_clock(design, index)
        if problem:
            errors.append(f"{design.name(index)}: {problem}")
        elif port not in CLOCKS:
            errors.append(f"{design.name(index)} is clocked from port {port}")
        elif inversion:
            errors.append(f"{design.name(index)} is clocked on the falling edge of {port}")
        elif kind == "flop":
            domain_of[index] = port
            gates_of[index] = gates
    flops = sorted(domain_of)

    chains, scan_flops = trace_chains(design, errors)
    non_scan = [index for index in range(len(netlist.instances)) if design.cell_kind(index) == "flop" and index not in scan_flops]
    for index in non_scan[:5]:
        errors.append(f"{design.name(index)} ({design.cell_of(index)}) is a flop without scan")

    listed = read_chain_list(chain_path)
    if sorted(listed) != list(range(len(CHAIN_CLOCKS))):
        errors.append(f"chain list {chain_path} holds chains {sorted(listed)}, expected 0 to {len(CHAIN_CLOCKS) - 1}")
    for chain in chains:
        if chain is None:
            continue
        clocks = sorted({domain_of.get(flop, "none") for flop in chain.flops})
        chain.clock = clocks[0]
        if len(clocks) > 1:
            counts = ", ".join(f"{clock} {sum(1 for flop in chain.flops if domain_of.get(flop, 'none') == clock)}" for clock in clocks)
            errors.append(f"chain {chain.index} mixes clocks ({counts})")
        if chain.clock != CHAIN_CLOCKS[chain.index]:
            errors.append(f"chain {chain.index} is on {chain.clock}, expected {CHAIN_CLOCKS[chain.index]}")
        last = design.name(chain.flops[-1])
        if FIRST_STAGE.search(last):
            errors.append(f"chain {chain.index} ends on a synchronizer's first stage, {last}")
        entries = listed.get(chain.index, [])
        if len(entries) != len(chain.flops):
            errors.append(f"chain {chain.index} is {len(chain.flops)} flops long in the netlist, {len(entries)} in the chain list")
        for position, (flop, (clock, instance)) in enumerate(zip(chain.flops, entries)):
            if design.name(flop) != instance or clock != chain.clock:
                errors.append(f"chain {chain.index} position {position}: netlist has {design.name(flop)} on {chain.clock}, chain list {instance} on {clock}")
                break

    traced = [chain for chain in chains if chain is not None]
    for chain in traced:
        inverted = sum(chain.inversion) + chain.out_inversion
        print(f"chain {chain.index}: {chain.clock}, {len(chain.flops)} flops, {inverted} inversions, last {design.name(chain.flops[-1])}")

    # Shift conditions held by the test ports alone
    shift = Cones(design, SHIFT_CASE, domain_of)
    for flop in flops:
        cell = design.cells[design.cell_of(flop)]
        enable = shift.constant[design.connections[flop]["SCE"]] if "SCE" in design.connections[flop] else None
        if enable != 1:
            errors.append(f"in shift, {design.name(flop)}/SCE is not held at 1")
        for name, function in (("clear", cell.clear), ("preset", cell.preset)):
            if function and shift.pin_function(flop, function)[0] != 0:
                errors.append(f"in shift, the {name} of {design.name(flop)} is not held inactive")
        for gate in gates_of[flop]:
            if shift.gate_enable(gate)[0] != 1:
                errors.append(f"in shift, clock gate {design.name(gate)} in front of {design.name(flop)} is not held open")

    # Capture masks
    capture = Cones(design, CAPTURE_CASE, domain_of)
    for flop in flops:
        if capture.constant[design.connections[flop]["SCE"]] != 0:
            errors.append(f"in capture, {design.name(flop)}/SCE is not held at 0")
    masked = {}
    for flop in flops:
        cell = design.cells[design.cell_of(flop)]
        kinds = capture.pin_function(flop, cell.next_state)[1]
        for function in (cell.clear, cell.preset):
            if function:
                kinds |= capture.pin_function(flop, function)[1]
        for gate in gates_of[flop]:
            kinds |= capture.gate_enable(gate)[1]
        kinds &= ~(1 << CLOCKS.index(domain_of[flop]))
        if kinds:
            masked[flop] = kinds
    masked_list = work / "masked_flops.txt"
    with open(masked_list, "w") as handle:
        for flop in sorted(masked, key=lambda flop: (domain_of[flop], design.name(flop))):
            reasons = ", ".join(text for bit, text in KIND_NAMES.items() if masked[flop] & bit)
            handle.write(f"{domain_of[flop]} {design.name(flop)} {reasons}\n")
    print(f"capture masks: {len(masked)} of {len(flops)} flops, listed in {masked_list}")
    if getattr(args, "drop_masks", False):
        print("capture masks dropped for the self-test")
    for clock in CLOCKS:
        group = [flop for flop in masked if domain_of[flop] == clock]
        crossing = sum(1 for flop in group if masked[flop] & 0b111)
        print(f"  pulse on {clock}: {len(group)} masked, {crossing} of them receive a crossing")
        registers = {}
        for flop in group:
            register = re.sub(r"\[\d+\]", "[*]", design.name(flop).split("$")[0])
            reasons = ", ".join(text for bit, text in KIND_NAMES.items() if masked[flop] & bit)
            registers.setdefault((register, reasons), []).append(flop)
        for (register, reasons), members in sorted(registers.items()):
            print(f"    {len(members):5d}  {register}  ({reasons})")
    if getattr(args, "drop_masks", False):
        masked = {}

    if len(traced) != len(chains) or not simulate:
        if len(traced) != len(chains):
            print("simulation not run: the chains could not be traced")
        else:
            print("simulation not run (static checks only)")
        return errors, None

    # Patterns
    generator = random.Random(args.seed)
    longest = max(len(chain.flops) for chain in traced)
    count = args.patterns * len(CLOCKS)
    mask_all = (1 << count) - 1
    loads = {flop: generator.getrandbits(count) for flop in flops}
    data = {name: generator.getrandbits(count) for name in DATA_INPUTS}
    pulse_of = [CLOCKS[pattern % len(CLOCKS)] for pattern in range(count)]
    pulse_masks = {clock: sum(1 << pattern for pattern in range(count) if pulse_of[pattern] == clock) for clock in CLOCKS}
    following = capture_model(design, capture, flops, domain_of, gates_of, loads, data, pulse_masks, mask_all)

    patterns = Patterns(traced)
    flush_cycles = 2 * longest
    for _ in range(flush_cycles):
        patterns.cycle(CLOCKS, 1, [generator.getrandbits(1) for _ in traced], {}, "flush")
    for pattern in range(count):
        bit_data = {name: (value >> pattern) & 1 for name, value in data.items()}
        streams = []
        for chain in traced:
            stream = [generator.getrandbits(1) for _ in range(longest)]
            cumulative = 0
            for position, flop in enumerate(chain.flops):
                cumulative ^= chain.inversion[position]
                stream[longest - 1 - position] = ((loads[flop] >> pattern) & 1) ^ cumulative
            streams.append(stream)
        for step in range(longest):
            patterns.cycle(CLOCKS, 1, [stream[step] for stream in streams], bit_data, f"load {pattern}")
        for chain, state in zip(traced, patterns.state):
            for position, flop in enumerate(chain.flops):
                if state[position] != (loads[flop] >> pattern) & 1:
                    raise CheckError(f"pattern {pattern}: load of {design.name(flop)} computed wrongly")
        patterns.cycle([pulse_of[pattern]], 0, [0] * len(traced), bit_data, f"capture {pattern} on {pulse_of[pattern]}")
        for index, chain in enumerate(traced):
            patterns.captured(index, [None if domain_of[flop] == pulse_of[pattern] and flop in masked
                                      else (following[flop] >> pattern) & 1 for flop in chain.flops])
    for _ in range(longest):
        patterns.cycle(CLOCKS, 1, [generator.getrandbits(1) for _ in traced], {}, "unload")

    vectors = work / "vectors.txt"
    vectors.write_text("\n".join(patterns.lines) + "\n")
    cycles = len(patterns.lines)
    print(f"patterns: flush of {flush_cycles} cycles, {args.patterns} captures on each clock, {cycles} tester cycles")

    captured = changed = 0
    for flop in flops:
        pulsed = pulse_masks[domain_of[flop]]
        if flop not in masked:
            captured += bin(pulsed).count("1")
            changed += bin((following[flop] ^ loads[flop]) & pulsed).count("1")
    print(f"capture model: {changed} of {captured} unmasked captured bits differ from the loaded bit")
    print(f"static part done in {time.time() - start:.1f} s")

    # Simulation
    objects = Path(getattr(args, "objects", None) or work)
    binary, build_time = build_simulator(work, objects, netlist_path.resolve(), macro_names, args.threads)
    if build_time:
        print(f"simulator built in {build_time:.0f} s")
    runs = []
    for seed in (args.seed + 1, args.seed + 2):
        run_start = time.time()
        words = run_simulator(binary, vectors, work / f"results_{seed}.txt", seed, cycles)
        print(f"simulation with seed {seed}: {cycles} cycles in {time.time() - run_start:.1f} s")
        runs.append(words)

    for seed, words in zip((args.seed + 1, args.seed + 2), runs):
        checked = skipped = 0
        wrong = {}
        for cycle, (expected, word) in enumerate(zip(patterns.expected, words)):
            for position, chain in enumerate(traced):
                value = expected[position]
                seen = word[7 - chain.index]
                if value is None:
                    skipped += 1
                    continue
                checked += 1
                if seen not in "01" or int(seen) != value:
                    wrong.setdefault(chain.index, []).append((cycle, value, seen, patterns.source[cycle][position]))
        print(f"seed {seed}: {checked} scan_out bits checked, {skipped} not known (power-up state and masked flops)")
        for chain_index, misses in sorted(wrong.items()):
            cycle, value, seen, source = misses[0]
            captured_by = f", captured by {design.name(source)}" if source is not None else ""
            errors.append(f"seed {seed}: chain {chain_index} has {len(misses)} wrong or unknown bits, "
                          f"first in cycle {cycle} ({patterns.phase[cycle]}{captured_by}): expected {value}, read {seen}")
            hint = flush_delay(patterns, words, traced, chain_index, flush_cycles)
            if hint is not None:
                errors.append(f"seed {seed}: chain {chain_index} passes the flush pattern after {hint} shifts")
    differing = sum(1 for cycle, expected in enumerate(patterns.expected) for position, chain in enumerate(traced)
                    if expected[position] is None and runs[0][cycle][7 - chain.index] != runs[1][cycle][7 - chain.index])
    print(f"masked or power-up bits that differ between the two seeds: {differing}")
    return errors, time.time() - start


def flush_delay(patterns, words, traced, chain_index, flush_cycles):
    """Shift count at which the flush input reappears best, for the diagnosis of a wrong length."""
    position = next(index for index, chain in enumerate(traced) if chain.index == chain_index)
    inputs = [int(line.split()[1], 16) >> chain_index & 1 for line in patterns.lines[:flush_cycles]]
    outputs = [words[cycle][7 - chain_index] for cycle in range(flush_cycles)]
    best = None
    for delay in range(1, flush_cycles // 2 + 1):
        agree = sum(1 for cycle in range(delay, flush_cycles) if outputs[cycle] in "01" and
                    int(outputs[cycle]) == inputs[cycle - delay] ^ (sum(traced[position].inversion) + traced[position].out_inversion) % 2)
        if best is None or agree > best[1]:
            best = (delay, agree)
    if best and best[1] == flush_cycles - best[0]:
        return best[0]
    return None


# SELF-TEST

def instance_span(text, design, index):
    name_text = design.netlist.instance_text[index]
    match = re.search(re.escape(design.cell_of(index)) + r"\s+" + re.escape(name_text.rstrip()) + r"\s+\(", text)
    if not match:
        raise CheckError(f"self-test: cannot find {design.name(index)} in the netlist text")
    end = text.index(");", match.end())
    return match.start(), end


def rewire(text, design, index, pin, net_text):
    start, end = instance_span(text, design, index)
    body = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:\\\S+\s|[^()\s]+)\)", lambda _: f".{pin}({net_text})", body)
    if count != 1:
        raise CheckError(f"self-test: pin {pin} of {design.name(index)} not found")
    return text[:start] + changed + text[end:]


def net_text_of(design, index, pin):
    net = design.netlist.instances[index][2][pin]
    text = design.netlist.net_text[net]
    return text if text.endswith(" ") or not text.startswith("\\") else text + " "


def self_test(args):
    work = Path(args.work) / "self_test"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    netlist_path = Path(args.netlist)
    chain_path = Path(args.chains) if args.chains else netlist_path.parent / "scan_chains.txt"
    cells = read_liberty(LIBERTY)
    text = netlist_path.read_text()
    macros = read_macro_models(sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M))))
    design = Design(read_netlist(netlist_path, cells, macros), cells, macros)
    errors = []
    chains, _ = trace_chains(design, errors)
    if errors:
        raise CheckError("self-test needs a good netlist: " + errors[0])
    chain_text = chain_path.read_text()
    lines = chain_text.splitlines()

    first, second = chains[0].flops[10], chains[0].flops[20]
    swapped = rewire(text, design, first, "SCD", "SCD_PLACEHOLDER")
    swapped = rewire(swapped, design, second, "SCD", net_text_of(design, first, "SCD"))
    swapped = swapped.replace(".SCD(SCD_PLACEHOLDER)", f".SCD({net_text_of(design, second, 'SCD')})")

    broken_flop = chains[3].flops[100]
    broken = rewire(text, design, broken_flop, "SCD", net_text_of(design, broken_flop, "D"))

    last = chains[7].flops[-1]
    start, end = instance_span(text, design, last)
    old_name = design.netlist.instance_text[last].rstrip()
    new_name = "\\u_ring.u_check_sync.stage1$_DFF_PN0_"
    renamed = text[:start] + text[start:end].replace(old_name, new_name, 1) + text[end:]
    renamed_chains = "\n".join(line if not (line.startswith("7 ") and line.split()[3].replace("\\", "") == design.name(last))
                               else f"7 clk_ring {line.split()[2]} u_ring.u_check_sync.stage1$_DFF_PN0_" for line in lines) + "\n"

    mixed_flop = chains[6].flops[50]
    mixed = rewire(text, design, mixed_flop, "CLK", net_text_of(design, chains[7].flops[0], "CLK"))

    disabled_flop = chains[7].flops[len(chains[7].flops) // 2]
    disabled = rewire(text, design, disabled_flop, "SCE", "1'b0")

    stuck_flop = chains[1].flops[300]
    stuck = rewire(text, design, stuck_flop, "SCE", "1'b1")

    cases = [
        ("swapped", swapped, chain_text, False, f"chain 0 is ",
         f"scan inputs of {design.name(first)} and {design.name(second)} swapped"),
        ("broken", broken, chain_text, False, "chain 3 is broken",
         f"scan input of {design.name(broken_flop)} taken from its data input"),
        ("sync_end", renamed, renamed_chains, False, "ends on a synchronizer's first stage",
         f"last flop of chain 7 renamed to a synchronizer's first stage"),
        ("mixed", mixed, chain_text, False, "mixes clocks",
         f"{design.name(mixed_flop)} in chain 6 clocked by clk_ring"),
        ("scan_enable", disabled, chain_text, True, "wrong or unknown bits",
         f"scan enable of {design.name(disabled_flop)} in chain 7 tied low"),
        ("capture_enable", stuck, chain_text, False, "in capture",
         f"scan enable of {design.name(stuck_flop)} in chain 1 tied high"),
        ("unmasked", None, chain_text, True, "wrong or unknown bits",
         "good netlist with the capture masks dropped, so flops that capture a macro output are compared"),
    ]
    if args.case:
        cases = [case for case in cases if case[0] in args.case]
    failures = 0
    for name, netlist_text, chain_list, simulate, wanted, description in cases:
        folder = work / name
        folder.mkdir()
        (folder / "scan_chains.txt").write_text(chain_list)
        case_args = argparse.Namespace(**vars(args))
        case_args.chains = str(folder / "scan_chains.txt")
        case_args.work = str(folder / "work")
        case_args.objects = args.work
        if netlist_text is None:
            case_args.drop_masks = True
        else:
            (folder / "netlist.v").write_text(netlist_text)
            case_args.netlist = str(folder / "netlist.v")
        print(f"=== self-test {name}: {description}")
        try:
            errors, _ = check(case_args, simulate=simulate)
        except CheckError as error:
            errors = [str(error)]
        for error in errors:
            print(f"FAIL: {error}")
        found = any(wanted in error for error in errors)
        print(f"=== self-test {name}: {'rejected as expected' if found else 'NOT REJECTED'}")
        failures += not found
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift and capture simulation of the gate-level netlist")
    parser.add_argument("netlist", nargs="?", default=str(RESULTS / "6_final.v"))
    parser.add_argument("--chains", help="chain list of the flow (default: scan_chains.txt beside the netlist)")
    parser.add_argument("--work", default=str(ROOT / "build/scan_shift_sim"))
    parser.add_argument("--patterns", type=int, default=8, help="capture patterns on each clock")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true", help="run the check on broken copies of the netlist")
    parser.add_argument("--case", action="append", help="self-test case to run (default: all)")
    args = parser.parse_args()

    start = time.time()
    try:
        if args.self_test:
            failures = self_test(args)
            print(f"self-test: {'PASS' if failures == 0 else 'FAIL'} in {time.time() - start:.0f} s")
            return 1 if failures else 0
        errors, _ = check(args)
    except CheckError as error:
        errors = [str(error)]
    for error in errors:
        print(f"FAIL: {error}")
    print(f"scan shift simulation: {'FAIL' if errors else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
