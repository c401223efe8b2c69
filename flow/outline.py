#!/usr/bin/env python3
"""Cell counts and utilization of the synthesized netlist in the fixed outline."""

import argparse
import json
import re
from collections import Counter
from pathlib import Path


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


def netlist_masters(path):
    masters = Counter()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", re.M)
    for match in pattern.finditer(Path(path).read_text()):
        masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True, help="CORE_AREA of the flow")
    parser.add_argument("--die", nargs=4, type=float, required=True, help="DIE_AREA of the flow")
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    missing = [name for name in masters if name not in sizes]
    if missing:
        raise SystemExit(f"outline: no LEF size for {', '.join(missing)}")

    # ABC's buffers are removed at the floorplan, so they take no part in the area.
    macros = {name: count for name, count in masters.items() if name.startswith("RM_")}
    buffers = {name: count for name, count in masters.items() if name.startswith("sg13g2_buf_")}
    ties = {name: count for name, count in masters.items() if name in ("sg13g2_tiehi", "sg13g2_tielo")}
    cells = {name: count for name, count in masters.items() if name not in macros and name not in buffers}
    flops = sum(count for name, count in cells.items() if re.match(r"sg13g2_s?df", name))

    cell_area = sum(sizes[name] * count for name, count in cells.items())
    macro_area = sum(sizes[name] * count for name, count in macros.items())
    width = round(args.core[2] - args.core[0], 3)
    height = round(args.core[3] - args.core[1], 3)
    die = [round(value, 3) for value in args.die]

    record = {
        "cells": sum(cells.values()),
        "logic_cells": sum(cells.values()) - sum(ties.values()),
        "flops": flops,
        "ties": sum(ties.values()),
        "abc_buffers": sum(buffers.values()),
        "macros": sum(macros.values()),
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_um": [width, height],
        "core_area_um2": round(width * height, 1),
        "die_um": [round(die[2] - die[0], 3), round(die[3] - die[1], 3)],
        "die_area_um2": round((die[2] - die[0]) * (die[3] - die[1]), 1),
        "utilization_pct": round(100 * (cell_area + macro_area) / (width * height), 2),
    }
    Path(args.record).write_text(json.dumps(record) + "\n")
    print(json.dumps(record))


if __name__ == "__main__":
    main()
