#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DUMPER = ROOT / "scripts" / "eco_cells.tcl"
LISTED = 50

CHANGES = ("added", "removed", "moved", "resized")
KINDS = ("cell", "filler")
ORIENTS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
STATUSES = {"NONE", "UNPLACED", "SUGGESTED", "PLACED", "LOCKED", "FIRM", "COVER"}
INSTANCE = re.compile(r"instance (\S+) (\S+) (-?\d+) (-?\d+) (\S+) (\S+) (\S+)")

# LEF classes of the cells that the flow adds to fill rows or tie wells,
# besides the filler masters named on the command line
FILL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

Cell = namedtuple("Cell", "status orient x y type master")


class DumpError(Exception):
    pass


# DATABASE DUMP
def dump(odb, out):
    out.unlink(missing_ok=True)
    log = out.with_suffix(".log")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(DUMPER)]
    print(f"+ ODB={odb} OUT={out} {' '.join(command)}", flush=True)
    with log.open("w") as file:
        result = subprocess.run(command, env={**os.environ, "ODB": str(odb), "OUT": str(out)},
                                stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file():
        print("".join(log.read_text(errors="replace").splitlines(keepends=True)[-10:]), end="")
        raise DumpError(f"{odb} can't be read (OpenROAD exit {result.returncode}, log {log})")


# The count line at the end catches a dump that was cut short.
def read_dump(path):
    lines = path.read_text(errors="replace").splitlines()
    if not lines or not re.fullmatch(r"units \d+", lines[0]):
        raise DumpError(f"{path}:1: no units line")
    units = int(lines[0].split()[1])
    cells = {}
    for number, line in enumerate(lines[1:-1], start=2):
        found = INSTANCE.fullmatch(line)
        if not found or found.group(1) not in STATUSES or found.group(2) not in ORIENTS:
            raise DumpError(f"{path}:{number}: can't parse '{line}'")
        status, orient, x, y, master_type, master, name = found.groups()
        if name in cells:
            raise DumpError(f"{path}:{number}: {name} appears twice")
        cells[name] = Cell(status, orient, int(x), int(y), master_type, master)
    end = re.fullmatch(r"end (\d+)", lines[-1]) if len(lines) > 1 else None
    if not end:
        raise DumpError(f"{path}:{len(lines)}: can't parse '{lines[-1]}' as the end of the dump")
    if int(end.group(1)) != len(cells):
        raise DumpError(f"{path}: {len(cells)} instances read, the dump counts {end.group(1)}")
    return units, cells


# COMPARISON
def is_fill(name, cell, fill_masters):
    return name.startswith("FILLER_") or cell.master in fill_masters or cell.type.startswith(FILL_TYPES)


# An instance whose master turns from a filler into a logic cell, or back,
# counts as a cell, so that an added cell can't hide under a filler's name.
def compare(base, eco, fill_masters):
    changed = []
    for name in sorted(base.keys() | eco.keys()):
        before = base.get(name)
        after = eco.get(name)
        if before is None:
            what = ["added"]
        elif after is None:
            what = ["removed"]
        else:
            what = []
            if (before.x, before.y, before.orient) != (after.x, after.y, after.orient):
                what.append("moved")
            if before.master != after.master:
                what.append("resized")
        if what:
            sides = [cell for cell in (before, after) if cell]
            fill = all(is_fill(name, cell, fill_masters) for cell in sides)
            changed.append((name, "filler" if fill else "cell", what, before, after))
    return changed


def goal(config):
    with config.open("rb") as file:
        settings = tomllib.load(file)
    for entry in settings.get("goal", []):
        if entry.get("figure") == "eco_cells_changed":
            if entry.get("value") != "cells_added + cells_moved" or "max" not in entry:
                raise DumpError(f"{config}: the goal eco_cells_changed must be cells_added + cells_moved with a max")
            return entry["max"]
    raise DumpError(f"{config} has no goal eco_cells_changed")


# REPORT
def place(cell, units):
    if cell is None:
        return "-"
    return f"{cell.master} {cell.x / units:.3f} {cell.y / units:.3f} {cell.orient}"


def report(arguments, units, base, eco, changed, limit, fill_masters):
    counts = Counter()
    masters = {}
    for name, kind, what, before, after in changed:
        for change in what:
            counts[kind, change] += 1
            cell = before if change == "removed" else after
            masters.setdefault((kind, change), Counter())[cell.master] += 1
    total = counts["cell", "added"] + counts["cell", "moved"]

    def population(cells):
        fill = sum(is_fill(name, cell, fill_masters) for name, cell in cells.items())
        return f"{len(cells) - fill:,} cells and {fill:,} filler cells"

    lines = [
        "Written by scripts/eco_cells.py",
        f"base revision: {arguments.base}, {population(base)}",
        f"ECO revision: {arguments.eco}, {population(eco)}",
        "",
        f"{'change':<10} {'cells':>7} {'filler':>7}",
    ]
    for change in CHANGES:
        lines.append(f"{change:<10} {counts['cell', change]:>7} {counts['filler', change]:>7}")
    verdict = "met" if total <= limit else "MISSED"
    lines += ["", f"cells added plus moved: {total}, goal at most {limit} ({arguments.config}): {verdict}"]
    if not changed:
        lines.append("changed instances: none")
        return lines, total

    lines.append("")
    for kind in KINDS:
        for change in CHANGES:
            if (kind, change) in masters:
                listed = ", ".join(f"{master} {count}" for master, count in sorted(masters[kind, change].items()))
                side = "new master" if change == "resized" else "master"
                lines.append(f"{kind} {change} by {side}: {listed}")

    order = {kind: index for index, kind in enumerate(KINDS)}
    shown = sorted(changed, key=lambda row: (order[row[1]], CHANGES.index(row[2][0]), row[0]))[:LISTED]
    rows = [(", ".join(what), kind, name, place(before, units), place(after, units))
            for name, kind, what, before, after in shown]
    heading = ("change", "kind", "instance", "base: master x y orient (um)", "ECO: master x y orient (um)")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(4)]
    lines += ["", f"changed instances, first {len(rows)} of {len(changed)}:"]
    for row in [heading] + rows:
        lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[4])
    return lines, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", type=Path, help="final database of the base revision")
    parser.add_argument("eco", type=Path, help="final database of the ECO revision")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration with the goal")
    parser.add_argument("--fill", nargs="*", default=[], help="masters of the flow's filler cells")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.unlink(missing_ok=True)
    fill_masters = set(arguments.fill)
    try:
        limit = goal(arguments.config)
        for odb in (arguments.base, arguments.eco):
            if not odb.is_file():
                raise DumpError(f"{odb} does not exist")
        dumps = []
        for revision, odb in (("base", arguments.base), ("eco", arguments.eco)):
            path = arguments.out.parent / f"cells_{revision}.dump"
            dump(odb, path)
            dumps.append(read_dump(path))
        (base_units, base), (eco_units, eco) = dumps
        if base_units != eco_units:
            raise DumpError(f"the databases have {base_units} and {eco_units} units per um")
    except (DumpError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    changed = compare(base, eco, fill_masters)
    lines, total = report(arguments, base_units, base, eco, changed, limit, fill_masters)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if total > limit:
        print(f"FAIL: cells added plus moved {total}, over the goal of {limit}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
