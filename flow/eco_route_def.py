import argparse
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "GROUPS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES")
WIRE_TYPES = ("ROUTED", "FIXED", "COVER")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


# DEF READING

def read_def(path, keep=None):
    """Header lines and the entries of each section, by name. With keep,
    only NETS entries of those names are held."""
    header = []
    sections = {}
    section = None
    entry = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                words = text.split()
                if len(words) == 3 and words[0] in SECTIONS and words[2] == ";":
                    section = words[0]
                    sections[section] = {}
                elif text and not text.startswith("END DESIGN"):
                    header.append(text)
                continue
            if entry is None:
                if text == f"END {section}":
                    section = None
                    continue
                if not text.startswith("- "):
                    raise ValueError(f"{path}: unexpected line in {section}: {text[:80]}")
                entry = [text]
            else:
                entry.append(text)
            if text.endswith(";"):
                words = entry[0].split()
                name = words[1]
                if keep is None or section != "NETS" or name in keep:
                    sections[section][name] = " ".join(" ".join(entry).split())
                entry = None
    return header, sections


def split_net(entry):
    """Connections and properties of a net entry, and its wiring clauses as
    (wire type, tokens)."""
    tokens = entry.split()
    if tokens[-1] == ";":
        tokens = tokens[:-1]
    rest = []
    clauses = []
    position = 0
    while position < len(tokens):
        if tokens[position] == "+" and position + 1 < len(tokens) and tokens[position + 1] in WIRE_TYPES:
            end = position + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            clauses.append((tokens[position + 1], tokens[position + 2:end]))
            position = end
        else:
            rest.append(tokens[position])
            position += 1
    return " ".join(rest), clauses


# SPLICE

def encode(name, clauses):
    """Wire-encoder steps for one net's regular wiring."""
    steps = [f"net {name}"]
    for wire_type, tokens in clauses:
        position = 0
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "NEW" or position == 0:
                if token == "NEW":
                    position += 1
                layer = tokens[position]
                position += 1
                if position < len(tokens) and tokens[position] in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                    raise ValueError(f"{name}: {tokens[position]} is not handled")
                taper = position < len(tokens) and tokens[position] == "TAPER"
                if taper:
                    position += 1
                steps.append(f"path {layer} {wire_type}" + (" taper" if taper else ""))
                last = None
            elif token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                    raise ValueError(f"{name}: bad point ( {' '.join(values)} )")
                x = last[0] if values[0] == "*" else values[0]
                y = last[1] if values[1] == "*" else values[1]
                last = (x, y)
                steps.append(" ".join(["point", x, y] + values[2:]))
                position = end + 1
            elif token == "RECT":
                if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    raise ValueError(f"{name}: bad RECT")
                steps.append("rect " + " ".join(tokens[position + 2:position + 6]))
                position += 7
            elif token in ("VIRTUAL", "MASK"):
                raise ValueError(f"{name}: {token} is not handled")
            else:
                if position + 1 < len(tokens) and tokens[position + 1] in ORIENTS:
                    if tokens[position + 1] != "N":
                        raise ValueError(f"{name}: rotated via {token}")
                    position += 1
                steps.append(f"via {token}")
                position += 1
    steps.append("end")
    return steps


def read_names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def connections(entry):
    """The (instance, pin) pairs of a net entry."""
    tokens = entry.split()
    pairs = set()
    for position, token in enumerate(tokens):
        if token == "(" and position + 3 < len(tokens) and tokens[position + 3] == ")":
            pairs.add((tokens[position + 1], tokens[position + 2]))
        if token == "+":
            break
    return pairs


def placement(entry):
    """Master, location and orientation of a component entry."""
    tokens = entry.split()
    for position, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[position + 1] == "(":
            return tokens[2], tokens[position + 2], tokens[position + 3], tokens[position + 5]
    return tokens[2], None, None, None


def splice(args):
    names = read_names(args.nets)
    _, routed = read_def(args.routed_def, keep=set(names))
    _, given = read_def(args.input_def, keep=set(names))
    nets = routed.get("NETS", {})
    missing = [name for name in names if name not in nets]
    if missing:
        sys.exit(f"splice: {len(missing)} routed nets missing from {args.routed_def}, first {missing[0]}")

    # The scratch session may only add cells (antenna diodes), never move one.
    steps = []
    cells_given = given["COMPONENTS"]
    for name, entry in routed["COMPONENTS"].items():
        if name not in cells_given:
            master, x, y, orient = placement(entry)
            steps.append(f"cell {name} {master} {x} {y} {orient}")
        elif placement(entry) != placement(cells_given[name]):
            sys.exit(f"splice: {name} moved in the scratch session")

    # A net that the edit left with its driver alone gets no wiring, and
    # its old wire is taken off.
    cleared = []
    open_nets = []
    for name in names:
        pins = connections(nets[name])
        new_pins = pins - connections(given["NETS"].get(name, ""))
        _, clauses = split_net(nets[name])
        if clauses:
            encoded = encode(name, clauses)
            steps.append(encoded[0])
            steps.extend(f"connect {instance} {pin}" for instance, pin in sorted(new_pins))
            steps.extend(encoded[1:])
        elif len(pins) <= 1:
            cleared.append(name)
            steps.append(f"clear {name}")
        else:
            open_nets.append(name)
    if open_nets:
        sys.exit(f"splice: {len(open_nets)} nets of several pins have no wiring, first {open_nets[0]}")
    with open(args.steps, "w") as stream:
        stream.write("\n".join(steps) + "\n")
    cells = sum(step.startswith("cell ") for step in steps)
    print(f"splice: wiring of {len(names) - len(cleared)} nets and {cells} new cells written to {args.steps}, "
          f"{len(cleared)} nets of one pin left without wiring")


def patches(args):
    """Absolute boxes of the RECT patches of every net."""
    _, sections = read_def(args.input_def)
    count = 0
    with open(args.output, "w") as stream:
        for name, entry in sections["NETS"].items():
            for wire_type, tokens in split_net(entry)[1]:
                layer = None
                point = None
                for step in encode(name, [(wire_type, tokens)])[1:]:
                    words = step.split()
                    if words[0] == "path":
                        layer = words[1]
                    elif words[0] == "point":
                        point = (int(words[1]), int(words[2]))
                    elif words[0] == "rect":
                        x1, y1, x2, y2 = (int(value) for value in words[1:5])
                        stream.write(f"{name} {layer} {point[0] + x1} {point[1] + y1} {point[0] + x2} {point[1] + y2}\n")
                        count += 1
    print(f"patches: {count} patch boxes written to {args.output}")


# NETS TO ROUTE

def extend(args):
    """The given nets, and every other net that would keep wiring that no
    longer fits: its pins differ from the base, or one of its cells moved or
    changed master there."""
    names = read_names(args.nets)
    given = set(names)
    _, base = read_def(args.base_def)
    _, sections = read_def(args.input_def)
    cells_base = base["COMPONENTS"]
    moved = {name for name, entry in sections["COMPONENTS"].items()
             if name in cells_base and placement(entry) != placement(cells_base[name])}
    added = []
    by_cells = 0
    for name, entry in sections["NETS"].items():
        if name in given:
            continue
        pins = connections(entry)
        if any(instance in moved for instance, _ in pins):
            added.append(name)
            by_cells += 1
        elif name not in base["NETS"] or pins != connections(base["NETS"][name]):
            added.append(name)
    with open(args.output, "w") as stream:
        stream.write("\n".join(names + sorted(added)) + "\n")
    print(f"extend: {len(moved)} cells moved or resized against the base; {by_cells} of their nets and "
          f"{len(added) - by_cells} nets with other pins than in the base added to the {len(names)} given")


# COMPARISON

def compare(args):
    changed = set(read_names(args.nets))
    fill = set(args.fill)
    header_before, before = read_def(args.before)
    header_after, after = read_def(args.after)
    _, routed = read_def(args.routed, keep=changed)
    lines = []
    faults = 0

    def fault(text):
        nonlocal faults
        faults += 1
        if faults <= 50:
            lines.append(f"  {text}")

    if header_before != header_after:
        fault("header lines differ (outline, rows, tracks or grid)")
    # A supply net's connections are written one by one or by pattern,
    # depending on the session, so only its wiring is compared.
    def held_part(section, entry):
        if section == "SPECIALNETS" and entry is not None and " + " in entry:
            return entry[entry.index(" + "):]
        return entry

    for section in ("VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS"):
        old = before.get(section, {})
        new = after.get(section, {})
        for name, entry in old.items():
            if held_part(section, new.get(name)) != held_part(section, entry):
                fault(f"{section} {name} differs")
        extra = set(new) - set(old)
        if extra and section != "VIAS":
            fault(f"{section}: {len(extra)} entries added, first {sorted(extra)[0]}")

    cells_before = {name: entry for name, entry in before["COMPONENTS"].items() if entry.split()[2] not in fill}
    cells_after = {name: entry for name, entry in after["COMPONENTS"].items() if entry.split()[2] not in fill}
    fill_before = len(before["COMPONENTS"]) - len(cells_before)
    fill_after = len(after["COMPONENTS"]) - len(cells_after)
    moved = [name for name, entry in cells_before.items() if cells_after.get(name) != entry]
    for name in moved[:20]:
        fault(f"component {name} moved, changed or removed")
    added = [name for name in cells_after if name not in cells_before]
    foreign = [name for name in added if cells_after[name].split()[2] not in args.added]
    for name in foreign[:20]:
        fault(f"component {name} added that is neither fill nor an allowed master")

    old = before["NETS"]
    new = after["NETS"]
    if set(old) != set(new):
        fault(f"net names differ: {len(set(old) - set(new))} removed, {len(set(new) - set(old))} added")
    unchanged = 0
    wired = 0
    differing = []
    for name, entry in old.items():
        if name in changed:
            continue
        if new.get(name) == entry:
            unchanged += 1
            if split_net(entry)[1]:
                wired += 1
        else:
            differing.append(name)
    for name in differing[:20]:
        fault(f"unchanged net {name} differs")
    spliced = 0
    for name in sorted(changed):
        if name not in new:
            fault(f"changed net {name} missing")
            continue
        _, clauses_after = split_net(new[name])
        _, clauses_routed = split_net(routed["NETS"].get(name, ""))
        pins_after = connections(new[name])
        if not connections(old.get(name, "")) <= pins_after:
            fault(f"changed net {name}: pins of the input missing")
        if pins_after != connections(routed["NETS"].get(name, "")):
            fault(f"changed net {name}: pins differ from the scratch route")
        if clauses_after != clauses_routed or (not clauses_after and len(pins_after) > 1):
            fault(f"changed net {name}: wiring differs from the scratch route or is missing")
        else:
            spliced += 1

    summary = [
        f"unchanged nets identical: {unchanged} of {len(old) - len(changed & set(old))} ({wired} with wiring), "
        f"{len(differing)} differ",
        f"changed nets with the scratch route's wiring: {spliced} of {len(changed)}",
        f"cells other than fill kept in place: {len(cells_before) - len(moved)} of {len(cells_before)}, "
        f"cells added: {len(added)} ({len(foreign)} not of {' '.join(args.added) or 'any allowed master'})",
        f"fill cells: {fill_before} before, {fill_after} after",
        f"faults: {faults}",
    ]
    if args.given:
        given = set(read_names(args.given))
        summary.insert(2, f"held nets released and routed again: {len(changed - given)}")
    text = "\n".join(summary + lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser(description="Changed nets' wiring for an ECO route, and its check.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="write the changed nets' wiring as wire-encoder steps")
    command.add_argument("routed_def", help="DEF written by the scratch session")
    command.add_argument("input_def", help="DEF of the input database")
    command.add_argument("nets", help="routed nets, one a line")
    command.add_argument("steps", help="output for flow/eco_route_finish.tcl")
    command.set_defaults(run=splice)
    command = commands.add_parser("patches", help="write the RECT patches of every net as absolute boxes")
    command.add_argument("input_def", help="DEF of the input database")
    command.add_argument("output", help="one patch a line: net, layer, box")
    command.set_defaults(run=patches)
    command = commands.add_parser("extend", help="add the nets that the ECO changed but did not list")
    command.add_argument("base_def", help="DEF of the base revision's final database")
    command.add_argument("input_def", help="DEF of the input database")
    command.add_argument("nets", help="the ECO's changed nets, one a line")
    command.add_argument("output", help="the nets to route, one a line")
    command.set_defaults(run=extend)
    command = commands.add_parser("compare", help="compare the ECO's database before and after routing, by net")
    command.add_argument("before", help="DEF of the input database")
    command.add_argument("after", help="DEF of the routed and filled database")
    command.add_argument("routed", help="DEF written by the scratch session")
    command.add_argument("nets", help="changed nets, one a line")
    command.add_argument("--fill", nargs="*", default=[], help="fill cell masters, which may change")
    command.add_argument("--added", nargs="*", default=[], help="masters of cells that the route may add")
    command.add_argument("--given", help="the ECO's own changed nets, to count the released ones")
    command.add_argument("--report", help="copy of the summary")
    command.set_defaults(run=compare)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
