"""Takes the golden cycle trace of the workload from the RTL.

The bench prints 'TRACE n' for every result word with +trace, where n counts
clk_core rising edges since rst_core_n rose. This script builds the bench,
runs the workload at the signed-off period and writes the numbers to
tests/cases/golden_trace.hex. It is run once, on the first RTL that passes the
bench, and again only when a change of the cycle behaviour is intended.
"""
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "golden"


def main():
    design = json.loads((ROOT / "design.json").read_text())
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    models = [
        pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        pdk / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        pdk / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    ]
    BUILD.mkdir(parents=True, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-DFUNCTIONAL",
             "--Mdir", str(BUILD / "obj"), "--top-module", design["bench"]["top"], "-Irtl"]
    build += design["files"] + [str(path) for path in models] + design["bench"]["files"]
    subprocess.run(build, cwd=ROOT, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)

    binary = BUILD / "obj" / ("V" + design["bench"]["top"])
    period = design["clocks"][0]["period_ns"]
    run = subprocess.run([str(binary), "+test=workload", "+trace", f"+period_ns={period}"],
                         cwd=ROOT, check=True, capture_output=True, text=True)
    if "BENCH PASS" not in run.stdout.splitlines()[-5:] and not run.stdout.rstrip().endswith("BENCH PASS"):
        lines = [line for line in run.stdout.splitlines() if "BENCH" in line]
        sys.exit(f"workload run did not pass: {lines[-1] if lines else 'no verdict'}")

    cycles = [int(match.group(1)) for match in re.finditer(r"^TRACE (\d+)$", run.stdout, re.M)]
    if not cycles:
        sys.exit("workload run printed no TRACE line")
    target = ROOT / "tests" / "cases" / "golden_trace.hex"
    target.write_text("".join(f"{cycle:08X}\n" for cycle in cycles) + "FFFFFFFF\n")
    print(f"{len(cycles)} result words, last at core cycle {cycles[-1]}")


if __name__ == "__main__":
    main()
