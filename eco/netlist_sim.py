"""Bit-parallel logic simulation of a flat gate-level netlist.

Every net holds a Python integer whose bits are independent samples. Register
outputs, macro outputs and inputs are free; combinational cells are evaluated
from their Liberty functions in topological order.
"""
import re
from pathlib import Path


class NetlistError(Exception):
    pass


# LIBERTY

def _blocks(text, keyword):
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position)
            if brace < 0:
                raise NetlistError(f"unbalanced braces after {keyword} {match.group(1)}")
            if 0 <= opening < brace:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        yield match.group(1).strip(), text[match.end():position - 1]


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()])")


def compile_function(text, inputs):
    """Liberty function -> Python expression over the names in inputs."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise NetlistError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            value = expr_or()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
            result = value
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token in inputs:
            result = f"v[{inputs.index(token)}]"
        else:
            raise NetlistError(f"unknown name {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def term():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {primary()})"
        return value

    def expr_xor():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expr_or():
        value = expr_xor()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {expr_xor()})"
        return value

    result = expr_or()
    if index != len(tokens):
        raise NetlistError(f"trailing tokens in {text!r}")
    return result


class CellLibrary:
    """Cell masters: input pins, output functions, sequential or not."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
            text = text.replace("\\\n", " ")
            for name, body in _blocks(text, "cell"):
                self._add(name, body)

    def _add(self, name, body):
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or \
            "clock_gating_integrated_cell" in body
        inputs, outputs = [], {}
        for pin, pin_body in _blocks(body, "pin"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction.group(1) == "input":
                inputs.append(pin)
            elif direction.group(1) in ("output", "inout"):
                outputs[pin] = function.group(1) if function else None
        cell = {"inputs": inputs, "outputs": {}, "sequential": sequential}
        for pin, function in outputs.items():
            if sequential or function is None:
                cell["outputs"][pin] = None
            else:
                cell["outputs"][pin] = compile_function(function, inputs)
        self.cells[name] = cell


# VERILOG

def _net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\)\s*;",
                      re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*;",
                  re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Netlist:
    """A flat netlist: instances with master and pin-to-net map."""

    def __init__(self, path, library, top=None):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = list(re.finditer(r"\bmodule\s+(\\\S+|\w+)", text))
        if not modules:
            raise NetlistError(f"{path}: no module")
        chosen = None
        for index, match in enumerate(modules):
            if top is None or _net_name(match.group(1)) == top:
                end = text.find("endmodule", match.end())
                chosen = text[match.end():end]
        if chosen is None:
            raise NetlistError(f"{path}: no module {top}")
        self.library = library
        self.inputs, self.outputs = [], []
        for match in PORT.finditer(chosen):
            name = _net_name(match.group(5))
            bits = [name]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
        self.instances = {}
        for match in INSTANCE.finditer(chosen):
            master = match.group(1)
            if master in KEYWORDS:
                continue
            name = _net_name(match.group(2))
            pins = {}
            for connection in CONNECTION.finditer(match.group(3)):
                net = connection.group(2).strip()
                if net.startswith("{"):
                    bits = [bit for bit in re.split(r",", net.strip("{} ")) if bit.strip()]
                    for index, bit in enumerate(bits):
                        pins[f"{connection.group(1)}[{len(bits) - 1 - index}]"] = _net_name(bit)
                elif net:
                    pins[connection.group(1)] = _net_name(net)
            self.instances[name] = (master, pins)
        self.assigns = [(_net_name(left), _net_name(right)) for left, right in ASSIGN.findall(chosen)]
        unknown = sorted({master for master, _ in self.instances.values()} - set(library.cells))
        self.macros = set(unknown)


class Simulator:
    """Evaluates the combinational logic of a netlist for given sources."""

    CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}

    def __init__(self, netlist, width=256):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        self.driver = {}          # net -> (instance, pin)
        self.loads = {}           # net -> [(instance, pin)]
        self.sources = set(netlist.inputs)
        library = netlist.library.cells
        for name, (master, pins) in netlist.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                net = self.resolve(net)
                if cell is None:
                    if pin.startswith(("A_DOUT", "B_DOUT", "Q", "X", "Y")) or "DOUT" in pin:
                        self.driver[net] = (name, pin)
                        self.sources.add(net)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
                elif pin in cell["outputs"]:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    if cell["outputs"][pin] is None:
                        self.sources.add(net)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self._order()

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def _order(self):
        library = self.netlist.library.cells
        self.gates = []
        pending = {}
        waiting = {}
        ready = []
        for name, (master, pins) in self.netlist.instances.items():
            cell = library.get(master)
            if cell is None or cell["sequential"]:
                continue
            nets = [self.resolve(pins[pin]) if pin in pins else None for pin in cell["inputs"]]
            count = 0
            for net in nets:
                if net is not None and net in self.driver and net not in self.sources \
                        and net not in self.CONSTANTS:
                    count += 1
                    waiting.setdefault(net, []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        position = 0
        while position < len(ready):
            name = ready[position]
            position += 1
            master, pins = self.netlist.instances[name]
            cell = library[master]
            outputs = [(pin, self.resolve(pins[pin])) for pin in cell["outputs"] if pin in pins]
            inputs = [self.resolve(pins[pin]) if pin in pins else None for pin in cell["inputs"]]
            functions = [(net, compile(cell["outputs"][pin], master, "eval")) for pin, net in outputs]
            self.gates.append((name, inputs, functions))
            for _, net in outputs:
                for load in waiting.get(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise NetlistError(f"{len(stuck)} cells in a combinational loop, e.g. {stuck[0]}")
        self.rank = {name: index for index, (name, _, _) in enumerate(self.gates)}

    def run(self, values, override=None):
        """values: source net -> int. override: (instance, pin) -> int. Returns net -> int."""
        mask = self.mask
        state = dict(values)
        state["1'b0"] = state["1'h0"] = 0
        state["1'b1"] = state["1'h1"] = mask
        for name, inputs, functions in self.gates:
            v = [state.get(net, 0) if net is not None else 0 for net in inputs]
            if override:
                master = self.netlist.instances[name][0]
                for index, pin in enumerate(self.netlist.library.cells[master]["inputs"]):
                    if (name, pin) in override:
                        v[index] = override[(name, pin)]
            scope = {"v": v, "M": mask}
            for net, code in functions:
                state[net] = eval(code, scope)
        return state

    def fanout_cone(self, instance):
        """Combinational instances reached from an instance's outputs, in evaluation order."""
        if not hasattr(self, "_cones"):
            self._cones = {}
        if instance not in self._cones:
            self._cones[instance] = self._fanout_cone(instance)
        return self._cones[instance]

    def _fanout_cone(self, instance):
        library = self.netlist.library.cells
        seen = {instance}
        stack = [instance]
        while stack:
            name = stack.pop()
            master, pins = self.netlist.instances[name]
            cell = library.get(master)
            if cell is None:
                continue
            for pin in cell["outputs"]:
                if pin not in pins:
                    continue
                for load, _ in self.loads.get(self.resolve(pins[pin]), []):
                    load_cell = library.get(self.netlist.instances[load][0])
                    if load_cell is None or load_cell["sequential"] or load in seen:
                        continue
                    seen.add(load)
                    stack.append(load)
        return sorted((name for name in seen if name in self.rank), key=self.rank.get)

    def rerun(self, state, cone, override):
        """Evaluates only the cells of a cone, with pin overrides; returns the changed nets."""
        mask = self.mask
        changed = {}
        library = self.netlist.library.cells

        def value(net):
            if net is None:
                return 0
            return changed.get(net, state.get(net, 0))

        for name in cone:
            _, inputs, functions = self.gates[self.rank[name]]
            v = [value(net) for net in inputs]
            master = self.netlist.instances[name][0]
            for index, pin in enumerate(library[master]["inputs"]):
                if (name, pin) in override:
                    v[index] = override[(name, pin)]
            scope = {"v": v, "M": mask}
            for net, code in functions:
                changed[net] = eval(code, scope)
        return changed
