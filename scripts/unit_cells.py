#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from outline import lef_sizes, netlist_masters  # noqa: E402

# Unit boundaries kept through synthesis, as instance paths under the top.
# Every other module, the wrappers included, is flattened into its unit.
UNITS = [
    ("top level, reset synchronizers", r""),
    ("event ingress", r"u_ingress"),
    ("time surface, clear sweep and dispatch", r"u_time_surface"),
    ("time surface, ON slice", r"u_time_surface\.u_slice_on"),
    ("time surface, OFF slice", r"u_time_surface\.u_slice_off"),
    ("contour gate", r"u_gate"),
    ("candidate queue", r"u_gate\.u_queue"),
    ("RLS engine, covariance store, selects, reduction", r"u_rls"),
    ("RLS lane", r"u_rls\.g_lane\[\d+\]\.u_lane"),
    ("RLS reciprocal and seed table", r"u_rls\.u_reciprocal"),
    ("RLS frame table", r"u_rls\.u_frame_table"),
    ("result packetizer", r"u_packetizer"),
    ("ring node", r"u_ring"),
    ("core registers", r"u_regs"),
]

TIES = ("sg13g2_tiehi", "sg13g2_tielo")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign"}


def run(command):
    print("+ " + " ".join(command), flush=True)
    subprocess.run(command, check=True)


def instance_path(module, top):
    """Instance path of a module that the elaboration named TYPE$TOP.PATH."""
    if module == top:
        return ""
    marker = "$" + top + "."
    return module.split(marker, 1)[1] if marker in module else None


def unit_of(path):
    for label, pattern in UNITS:
        if re.fullmatch(pattern, path):
            return label
    return None


def read_netlist(path):
    """Cell masters and child modules of every module in a Yosys netlist."""
    modules = {}
    current = None
    for line in path.read_text().splitlines():
        found = re.match(r"^module\s+\\?([^\s(]+)", line)
        if found:
            current = Counter()
            modules[found.group(1)] = current
        elif line.startswith("endmodule"):
            current = None
        elif current is not None:
            found = re.match(r"^\s*\\?(\S+)\s+\\?\S+\s*\(", line)
            if found and found.group(1) not in KEYWORDS:
                current[found.group(1)] += 1
    return modules


def figures(masters, sizes):
    """Logic cells, flops and cell area, counted as the outline counts them."""
    cells = {name: count for name, count in masters.items()
             if name.startswith("sg13g2_") and not name.startswith("sg13g2_buf_")}
    logic = sum(count for name, count in cells.items() if name not in TIES)
    flops = sum(count for name, count in cells.items() if re.match(r"sg13g2_s?df", name))
    area = sum(sizes[name] * count for name, count in cells.items())
    return logic, flops, area


def flat_flops(netlist):
    """Flops of the flat netlist by unit, from the instance path in their names."""
    counts = Counter()
    for found in re.finditer(r"^\s*sg13g2_s?df\w+\s+\\?(\S+)\s*\(", netlist.read_text(), re.M):
        scope = found.group(1).split("$", 1)[0].split(".")
        for depth in range(len(scope) - 1, -1, -1):
            label = unit_of(".".join(scope[:depth]))
            if label:
                counts[label] += 1
                break
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True, help="results folder of the variant with unit boundaries")
    parser.add_argument("--flat", type=Path, required=True, help="netlist of the flow's flat synthesis")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", default="lyrebird")
    parser.add_argument("--table-only", action="store_true", help="tabulate the variant's last netlist")
    parser.add_argument("orfs", nargs=argparse.REMAINDER, help="-- and the ORFS make command of the variant")
    arguments = parser.parse_args()
    orfs = [word for word in arguments.orfs if word != "--"]
    top = arguments.top

    # SYNTHESIS WITH UNIT BOUNDARIES
    # The flow's synthesis script runs unchanged. SYNTH_KEEP_MODULES marks the
    # units, which its flatten step then leaves in place, and SYNTH_OPT_HIER
    # carries constants and unused outputs across their boundaries, as the
    # flat synthesis does. The elaborated module names hold dollar signs,
    # which make would expand, so they are doubled.
    if not arguments.table_only:
        if not orfs:
            raise SystemExit("unit_cells: no ORFS command given")
        run(orfs + ["do-yosys-canonicalize"])
        rtlil = (arguments.results / "1_1_yosys_canonicalize.rtlil").read_text()
        kept = []
        for module in re.findall(r"^module \\(\S+)", rtlil, re.M):
            path = instance_path(module, top)
            if path and unit_of(path):
                kept.append(module)
        for label, pattern in UNITS[1:]:
            if not any(re.fullmatch(pattern, instance_path(module, top)) for module in kept):
                raise SystemExit(f"unit_cells: no module for the {label} ({pattern})")
        run(orfs + ["do-yosys", "SYNTH_OPT_HIER=1",
                    "SYNTH_KEEP_MODULES=" + " ".join(name.replace("$", "$$") for name in kept)])

    # TABLE
    sizes = lef_sizes(arguments.lef)
    netlist = read_netlist(arguments.results / "1_2_yosys.v")
    order = {label: index for index, (label, _) in enumerate(UNITS)}
    rows = []
    for module, masters in netlist.items():
        path = instance_path(module, top)
        label = unit_of(path) if path is not None else None
        if label is None:
            raise SystemExit(f"unit_cells: module {module} belongs to no unit")
        lane = re.search(r"\[(\d+)\]", path)
        rows.append((order[label], int(lane.group(1)) if lane else 0, path, label, masters))
    rows.sort(key=lambda row: row[:2])
    by_label = Counter(row[3] for row in rows)
    flat_by_label = flat_flops(arguments.flat)
    macros = sum(masters[name] for *_, masters in rows for name in masters if name.startswith("RM_"))

    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--", "rtl"],
                             capture_output=True, text=True).stdout.strip()
    heading = f"{'unit':<50} {'instance':<26} {'cells':>7} {'flops':>6} {'area um2':>10} {'flat flops':>10}"
    lines = [
        f"Written by scripts/unit_cells.py from {arguments.results / '1_2_yosys.v'}",
        f"RTL of commit {commit}{' with changes in rtl/' if changed else ''}; {macros} SRAM macros not counted;",
        "cells leave out ABC's buffers and the tie cells, as flow/outline.py does.",
        "",
        heading,
    ]
    totals = Counter()
    groups = {}
    for _, _, path, label, masters in rows:
        cells, flops, area = figures(masters, sizes)
        totals.update(cells=cells, flops=flops, area=area)
        group = groups.setdefault(label, Counter())
        group.update(cells=cells, flops=flops, area=area)
        flat = str(flat_by_label[label]) if by_label[label] == 1 else ""
        lines.append(f"{label:<50} {path or top:<26} {cells:>7} {flops:>6} {area:>10.0f} {flat:>10}")
    for label, count in by_label.items():
        if count > 1:
            group = groups[label]
            lines.append(f"{label + ', all ' + str(count):<77} {group['cells']:>7} {group['flops']:>6} "
                         f"{group['area']:>10.0f} {flat_by_label[label]:>10}")

    flat_cells, flat_flop_count, flat_area = figures(netlist_masters(arguments.flat), sizes)
    lanes = groups.get("RLS lane", Counter())
    difference = [totals["cells"] - flat_cells, totals["flops"] - flat_flop_count, totals["area"] - flat_area]
    lines += [
        "",
        f"{'units together':<77} {totals['cells']:>7} {totals['flops']:>6} {totals['area']:>10.0f}",
        f"{'units outside the lanes':<77} {totals['cells'] - lanes['cells']:>7} "
        f"{totals['flops'] - lanes['flops']:>6} {totals['area'] - lanes['area']:>10.0f}",
        f"{'flat synthesis':<77} {flat_cells:>7} {flat_flop_count:>6} {flat_area:>10.0f}",
        f"{'units over flat':<77} {difference[0]:>+7} {difference[1]:>+6} {difference[2]:>+10.0f}",
        f"{'units over flat, percent':<77} {100 * difference[0] / flat_cells:>+7.2f} "
        f"{100 * difference[1] / flat_flop_count:>+6.2f} {100 * difference[2] / flat_area:>+10.2f}",
        f"flat netlist: {arguments.flat}",
    ]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
