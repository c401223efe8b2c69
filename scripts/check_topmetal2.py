import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DEFAULT_GDS = "build/flow/results/ihp-sg13g2/lyrebird/base-closure/6_final.gds"


def fail(message):
    print(f"FAIL: {message}")
    return 1


# The layer numbers are taken from the kit's KLayout layer properties
# (libs.tech/klayout/tech/sg13g2.lyp), where every purpose of a metal is named
# METAL.PURPOSE with its GDS layer/datatype. TopMetal2 is 134 and TopMetal1 is
# 126 in the kit's layer map.
def kit_layers(properties, metal):
    tree = ElementTree.parse(properties)
    found = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if not name.startswith(metal + "."):
            continue
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            raise ValueError(f"{name} has no layer/datatype in its source '{source}'")
        found[(int(match.group(1)), int(match.group(2)))] = name
    if not found:
        raise ValueError(f"no {metal} purpose found")
    return found


def count_shapes(layout, top, metal, named):
    numbers = {layer for layer, _ in named}
    checked = dict(named)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers and (info.layer, info.datatype) not in checked:
            checked[(info.layer, info.datatype)] = f"{metal} (datatype not in the kit)"

    counts = {}
    holders = {}
    for (layer, datatype), name in sorted(checked.items()):
        index = layout.find_layer(layer, datatype)
        total = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                total += 1
                shapes.next()
            for cell_index in [top.cell_index()] + list(top.called_cells()):
                cell = layout.cell(cell_index)
                own = cell.shapes(index).size()
                if own:
                    holders.setdefault(cell.name, 0)
                    holders[cell.name] += own
        counts[(layer, datatype, name)] = total
    return counts, holders


def main():
    parser = argparse.ArgumentParser(description="Fails if the GDS has any shape on TopMetal2.")
    parser.add_argument("gds", nargs="?", default=DEFAULT_GDS)
    parser.add_argument("--top", help="top cell (default: the only top cell of the file)")
    arguments = parser.parse_args()

    # KIT LAYERS
    if not os.environ.get("PDK_ROOT"):
        return fail("PDK_ROOT is not set, so the kit's layer numbers can't be read")
    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    try:
        topmetal2 = kit_layers(properties, "TopMetal2")
        topmetal1 = kit_layers(properties, "TopMetal1")
    except (OSError, ElementTree.ParseError, ValueError) as error:
        return fail(f"kit layer properties {properties}: {error}")

    # LAYOUT
    if not os.path.isfile(arguments.gds):
        return fail(f"{arguments.gds} does not exist")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        return fail(f"{arguments.gds} can't be read: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            return fail(f"top cell {arguments.top} is not in {arguments.gds} (top cells: {' '.join(tops) or 'none'})")
    elif len(tops) == 1:
        top = layout.cell(tops[0])
    else:
        return fail(f"{arguments.gds} has {len(tops)} top cells ({' '.join(tops)}), name one with --top")

    cells = sorted([top.name] + [layout.cell(index).name for index in top.called_cells()])
    print(f"gds: {arguments.gds}")
    print(f"top cell: {top.name}")
    print(f"cells checked: {len(cells)}")
    for start in range(0, len(cells), 6):
        print("  " + " ".join(cells[start:start + 6]))

    # COUNTS
    failed = False
    for metal, named, judged in (("TopMetal2", topmetal2, True), ("TopMetal1", topmetal1, False)):
        counts, holders = count_shapes(layout, top, metal, named)
        print(f"{metal} shapes, flattened under {top.name}{'' if judged else ' (information)'}:")
        for (layer, datatype, name), total in counts.items():
            print(f"  {layer}/{datatype:<3} {name:<32} {total}")
        total = sum(counts.values())
        print(f"  total {total}")
        if holders:
            print(f"  cells holding {metal} shapes: "
                  + ", ".join(f"{name} ({count})" for name, count in sorted(holders.items())))
        if judged and total:
            failed = True
            print(f"FAIL: {total} shape{'' if total == 1 else 's'} on TopMetal2, which belongs to the chip")

    if failed:
        return 1
    print("TopMetal2 check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
