#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = "tb/four_state_tb.sv"
TOP = "four_state_tb"
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Icarus limitations that only widen a sensitivity list or drop a specify
# path. Any other "sorry" fails the run, since it may change behaviour.
HARMLESS_SORRY = (
    "constant selects in always_* processes are not fully supported",
    "ifnone with an edge-sensitive path is not supported",
)


def fail(message):
    print(f"FOUR-STATE FAIL: {message}")
    return 1


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise FileNotFoundError("PDK_ROOT is not set")
    library = pathlib.Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    models = [
        library / "sg13g2_sram" / "verilog" / f"{MACRO}.v",
        library / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        library / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        library / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    ]
    for path in models:
        if not path.is_file():
            raise FileNotFoundError(f"kit model {path} not found")
    return models


def tail(path, lines=30):
    return "\n".join(path.read_text(errors="replace").splitlines()[-lines:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "four_state")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for compile and run each")
    parser.add_argument("--self-test", nargs="?", const="core", choices=["core", "evt"],
                        help="leave this reset deasserted, which must make the run fail")
    arguments = parser.parse_args()

    # TOOLS AND SOURCES
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")
    # Icarus 12 cannot read the RLS compressor's constant functions.
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    found = re.match(r"Icarus Verilog version (\d+)\.", banner)
    if not found:
        return fail(f"cannot read the Icarus version from '{banner.splitlines()[0] if banner else ''}'")
    if int(found.group(1)) < 13:
        return fail(f"Icarus {found.group(1)} found, version 13 or later needed")
    try:
        models = kit_models()
    except FileNotFoundError as error:
        return fail(str(error))
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / TESTBENCH] + [ROOT / name for name in design["files"]]
    for path in sources:
        if not path.is_file():
            return fail(f"source {path} not found")

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    image = out / "four_state.vvp"
    compile_log = out / "compile.log"
    run_log = out / "run.log"
    for path in (image, compile_log, run_log):
        path.unlink(missing_ok=True)

    # COMPILE
    # FUNCTIONAL selects the SRAM model without timing checks. The cell
    # library has no such switch, and its specify blocks are ignored.
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", TOP]
    command += [str(path) for path in sources + models]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"iverilog did not finish in {arguments.timeout:.0f} s")
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    compile_seconds = time.time() - start
    problems = [line for line in (result.stdout + result.stderr).splitlines()
                if ("error" in line or "sorry:" in line) and not any(text in line for text in HARMLESS_SORRY)]
    for line in problems[:20]:
        print(line)
    if result.returncode != 0 or not image.is_file():
        return fail(f"iverilog exited with {result.returncode}, see {compile_log}")
    if problems:
        return fail(f"iverilog cannot fully read {len(problems)} constructs, see {compile_log}")

    # RUN
    command = ["vvp", "-n", str(image)]
    if arguments.self_test:
        print(f"self-test: rst_{arguments.self_test}_n is never asserted, so this run must fail")
        command.append(f"+skip_reset={arguments.self_test}")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"vvp did not finish in {arguments.timeout:.0f} s")
    output = result.stdout + result.stderr
    run_log.write_text(" ".join(command) + "\n" + output)
    run_seconds = time.time() - start

    # VERDICT
    # The testbench prints exactly one verdict line. Anything else, an error
    # line beside a pass or a missing verdict, fails.
    lines = output.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    passes = [line for line in lines if line.startswith("FOUR-STATE PASS")]
    failures = [line for line in lines if line.startswith("FOUR-STATE FAIL")]
    for line in errors[:20] + passes + failures:
        print(line)
    print(f"compile {compile_seconds:.1f} s, run {run_seconds:.1f} s, logs in {out}")
    if result.returncode != 0:
        return fail(f"vvp exited with {result.returncode}")
    if failures:
        return fail("the testbench found faults")
    if len(passes) != 1 or errors:
        return fail("no clean verdict from the testbench")
    return 0


if __name__ == "__main__":
    sys.exit(main())
