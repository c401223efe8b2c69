#!/usr/bin/env python3
"""Core and die outline from the synthesized netlist's cell area."""

import argparse
import json
import math
import re
from collections import Counter
from pathlib import Path

UTILIZATION = 0.52
ASPECT = 3.5                # width over height
# Die beyond the core: whole sites across (0.48 um) and whole rows up (3.78 um),
# so that the rows and the cells' tracks start on the core's corner.
MARGIN_X = 20.16
MARGIN_Y = 18.9
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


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


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mk", required=True)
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
    core_area = (cell_area + macro_area) / UTILIZATION

    height = snap(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
    width = snap(core_area / height, SITE_WIDTH)
    core = [MARGIN_X, MARGIN_Y, round(MARGIN_X + width, 3), round(MARGIN_Y + height, 3)]
    die = [0, 0, round(width + 2 * MARGIN_X, 3), round(height + 2 * MARGIN_Y, 3)]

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
        "die_um": die[2:],
        "die_area_um2": round(die[2] * die[3], 1),
        "utilization_pct": round(100 * (cell_area + macro_area) / (width * height), 2),
    }
    Path(args.record).write_text(json.dumps(record) + "\n")
    Path(args.mk).write_text(
        f"export CORE_AREA = {' '.join(map(str, core))}\n"
        f"export DIE_AREA = {' '.join(map(str, die))}\n"
    )
    print(json.dumps(record))


if __name__ == "__main__":
    main()
