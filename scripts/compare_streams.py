#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift_sim import CheckError, cell_models, macro_sources  # noqa: E402

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
RTL_MODELS = [
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v",
]
MONITOR = ROOT / "tb/result_stream_tb.sv"
TOP = "result_stream_tb"
CASES = ROOT / "tests/cases"

PACKET_WORDS = 6
LOST_REJECTIONS = 48
POWER_UP_SEED = 1


@dataclass
class Stream:
    name: str
    source: str = ""
    words: list = field(default_factory=list)     # (cycle, word, last)
    problem: str = ""                             # why the stream cannot be used
    verdict: str = ""                             # the bench's last line, for simulated streams
    build_seconds: float = 0.0
    build_reused: bool = False
    run_seconds: float = 0.0
    simulated: bool = False

    def usable(self):
        return not self.problem and (not self.simulated or self.verdict == "BENCH PASS")

    def why_not(self):
        return self.problem or f"the bench ended with {self.verdict or 'no verdict'}"


@dataclass
class Outcome:
    title: str
    passed: bool
    lines: list


# GOLDEN STREAM

def read_hex(path, end):
    values = []
    for line in path.read_text().split():
        value = int(line, 16)
        if value == end:
            return values, True
        values.append(value)
    return values, False


def golden_stream(cases):
    stream = Stream("golden", f"{cases / 'golden_trace.hex'} (cycles), {cases / 'workload_results.hex'} (words)")
    paths = [cases / "golden_trace.hex", cases / "workload_results.hex", cases / "workload_counts.hex"]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        stream.problem = f"missing {', '.join(missing)}"
        return stream
    cycles, cycles_ended = read_hex(paths[0], 0xFFFFFFFF)
    results, results_ended = read_hex(paths[1], 0xFFFFFFFFF)
    counts = [int(line, 16) for line in paths[2].read_text().split()]
    if not cycles_ended or not results_ended:
        stream.problem = "a golden file has no end marker"
    elif len(counts) < 7 or not len(cycles) == len(results) == counts[6]:
        stream.problem = (f"{len(cycles)} golden cycles and {len(results)} words, "
                          f"the counts file gives {counts[6] if len(counts) > 6 else 'none'}")
    stream.words = [(cycle, result & 0xFFFFFFFF, result >> 32 & 1) for cycle, result in zip(cycles, results)]
    return stream


# NETLISTS

def netlist_of(given, name, work, threads, stream):
    """The Verilog netlist of a database: the flow's own beside it, or one written here."""
    path = Path(given)
    stream.source = str(path)
    if not path.is_file():
        stream.problem = f"missing {path}"
        return None
    if path.suffix == ".v":
        return path
    beside = path.with_suffix(".v")
    if beside.is_file() and beside.stat().st_mtime >= path.stat().st_mtime:
        stream.source = f"{beside} (the flow's netlist of {path.name})"
        return beside
    netlist = work / f"{name}.v"
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, ODB=str(path), OUT=str(netlist))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(ROOT / "scripts/write_netlist.tcl")]
    log = work / f"{name}_write_netlist.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        stream.problem = f"write_verilog on {path} did not finish: {error}"
        return None
    if result.returncode != 0 or not netlist.is_file():
        stream.problem = f"write_verilog on {path} failed, see {log}"
        return None
    stream.source = f"{path}, written by write_verilog"
    return netlist


# SIMULATION

def build(work, label, sources, include, threads, parallel, timeout, stream):
    flags = ["--binary", "--timing", "-DFUNCTIONAL", "--top-module", TOP, "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-SPECIFYIGN", "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
             "-j", str(threads), "--build-jobs", str(threads)]
    if parallel and threads > 1:
        flags += ["--threads", str(threads)]
    flags += [f"-I{path}" for path in include]
    if shutil.which("verilator") is None:
        stream.problem = "verilator is not installed"
        return None
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest = hashlib.sha256((version + " ".join(flags)).encode())
    for path in sources:
        if not path.is_file():
            stream.problem = f"missing source {path}"
            return None
        digest.update(path.read_bytes())
    objects = work / "obj" / f"{label}_{digest.hexdigest()[:16]}"
    binary = objects / f"V{TOP}"
    if binary.is_file():
        stream.build_reused = True
        return binary
    shutil.rmtree(objects, ignore_errors=True)
    objects.mkdir(parents=True)
    log = work / f"{label}_build.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["verilator", *flags, "--Mdir", str(objects), *map(str, sources)], cwd=ROOT,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stream.problem = f"Verilator build not finished after {timeout:.0f} s, see {log}"
        return None
    stream.build_seconds = time.time() - start
    if result.returncode != 0 or not binary.is_file():
        stream.problem = f"Verilator build failed, see {log}"
        return None
    return binary


def simulate(binary, work, label, cases, timeout, stream):
    path = work / f"{label}_stream.txt"
    log = work / f"{label}_run.log"
    path.unlink(missing_ok=True)
    command = [str(binary), "+test=workload", f"+cases={cases}", f"+stream={path}",
               "+verilator+rand+reset+2", f"+verilator+seed+{POWER_UP_SEED}"]
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stream.problem = f"simulation not finished after {timeout:.0f} s, see {log}"
        return
    stream.run_seconds = time.time() - start
    output = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in output if line.startswith("BENCH ")]
    stream.verdict = verdicts[-1] if verdicts else ""
    if result.returncode != 0:
        stream.problem = f"simulation ended with exit code {result.returncode}, see {log}"
        return
    read_stream(path, stream)


def read_stream(path, stream):
    if not path.is_file():
        stream.problem = f"the simulation wrote no stream ({path})"
        return
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["END"] and len(fields) == 2:
            ended = int(fields[1]) == len(stream.words)
            break
        try:
            stream.words.append((int(fields[0]), int(fields[1], 16), int(fields[2])))
        except (ValueError, IndexError):
            stream.problem = f"{path} line {number} cannot be read: {line!r}"
            return
    if not ended:
        stream.problem = f"{path} has no end line, so the run stopped early"


def run_stream(stream, label, sources, include, cases, arguments, work, parallel):
    stream.simulated = True
    binary = build(work, label, sources, include, arguments.threads, parallel, arguments.build_timeout, stream)
    if binary:
        simulate(binary, work, label, cases, arguments.run_timeout, stream)
    print(f"{stream.name}: {len(stream.words)} words, {stream.problem or stream.verdict}", flush=True)


# COMPARISONS

def describe(words, index):
    if index >= len(words):
        return "no word"
    cycle, word, last = words[index]
    return f"{word:08x} last {last} at cycle {cycle}"


def stream_faults(streams):
    """Missing or stopped streams, which end the comparison, else failed benches, which fail it."""
    stopped = [f"{stream.name}: {stream.problem}" for stream in streams if stream.problem]
    if stopped:
        return True, stopped
    return False, [f"{stream.name}: {stream.why_not()}" for stream in streams if not stream.usable()]


def compare_exact(title, reference, stream):
    stopped, lines = stream_faults((reference, stream))
    if stopped:
        return Outcome(title, False, lines)
    common = min(len(reference.words), len(stream.words))
    first = next((index for index in range(common) if reference.words[index] != stream.words[index]), None)
    equal = first is None and len(reference.words) == len(stream.words)
    passed = equal and not lines
    if first is not None:
        differing = sum(1 for index in range(common) if reference.words[index] != stream.words[index])
        lines.append(f"{differing} of {common} words differ; the first is word {first}: "
                     f"{stream.name} {describe(stream.words, first)}, {reference.name} {describe(reference.words, first)}")
    if len(reference.words) != len(stream.words):
        lines.append(f"{stream.name} has {len(stream.words)} words, {reference.name} {len(reference.words)}")
    if equal:
        lines.append(f"all {common} words equal in cycle, word and res_last; last word at cycle {stream.words[-1][0]}")
    return Outcome(title, passed, lines)


def rejections(word):
    return word >> 8 & 0xFF


def compare_departure(title, golden, stream, eco_cases):
    """The lost-track revision against the golden stream: equal up to the first update that ends a run
    of 48 or more rejections, and different from a word inside it."""
    stopped, lines = stream_faults((golden, stream))
    if stopped:
        return Outcome(title, False, lines)
    limits_path = eco_cases / "workload_lost_track_limits.hex"
    words_path = eco_cases / "workload_lost_track_results.hex"
    if not limits_path.is_file() or not words_path.is_file():
        return Outcome(title, False, [f"missing {limits_path} or {words_path}"])
    limits = read_hex(limits_path, None)[0]
    if len(limits) < 2:
        return Outcome(title, False, [f"{limits_path} gives no first word and cycle bound"])
    changed, cycles_kept = limits[:2]
    model_words = len(read_hex(words_path, 0xFFFFFFFFF)[0])

    passed = not lines
    lost = next((index for index in range(0, len(golden.words), PACKET_WORDS)
                 if rejections(golden.words[index][1]) >= LOST_REJECTIONS), None)
    if lost is None:
        return Outcome(title, False, ["the golden stream has no update after 48 or more rejections"])
    common = min(len(golden.words), len(stream.words))
    first = next((index for index in range(common) if golden.words[index] != stream.words[index]), None)
    first_word = next((index for index in range(common) if golden.words[index][1:] != stream.words[index][1:]), None)
    first_cycle = next((index for index in range(common) if golden.words[index][0] != stream.words[index][0]), None)

    header = golden.words[lost][1]
    lines.append(f"first update after a run of {LOST_REJECTIONS} or more rejections: update {header >> 16}, "
                 f"header word {lost} at cycle {golden.words[lost][0]}, which counts {rejections(header)} rejections")
    if first is None:
        passed = False
        lines.append(f"no word of the first {common} differs, so the revision never left the golden stream")
    else:
        lines.append(f"words 0 to {first - 1} equal in cycle, word and res_last")
        update = golden.words[first - first % PACKET_WORDS][1] >> 16
        lines.append(f"first difference at word {first}, word {first % PACKET_WORDS} of update {update}: "
                     f"{stream.name} {describe(stream.words, first)}, golden {describe(golden.words, first)}")
        if not lost < first < lost + PACKET_WORDS:
            passed = False
            lines.append(f"the difference must lie in update {header >> 16} after its header "
                         f"(words {lost + 1} to {lost + PACKET_WORDS - 1})")
        else:
            lines.append(f"reason: from the {LOST_REJECTIONS + 1}th consecutive rejection the revision scales the "
                         f"covariance with s = 4, so the update that ends the run of {rejections(header)} is the "
                         f"first computed from another covariance")
        if first_word != changed:
            passed = False
            lines.append(f"the revision's model gives word {changed} as the first that differs")
        else:
            lines.append(f"the revision's model gives the same first word ({changed})")
    if first_cycle is None:
        lines.append(f"cycles equal over all {common} common words")
    else:
        lines.append(f"first word off the golden cycles: word {first_cycle} at cycle {stream.words[first_cycle][0]}, "
                     f"golden {golden.words[first_cycle][0]}")
        if first_cycle < cycles_kept:
            passed = False
            lines.append(f"the revision's model keeps the golden cycles up to word {cycles_kept - 1}")
    least = changed + model_words
    if len(stream.words) < least or len(stream.words) % PACKET_WORDS:
        passed = False
        lines.append(f"{len(stream.words)} words; at least {least} in whole packets expected")
    else:
        lines.append(f"{len(stream.words)} words in {len(stream.words) // PACKET_WORDS} packets "
                     f"(golden {len(golden.words)}); the bench compares the words up to word {least - 1}")
    return Outcome(title, passed, lines)


# REPORT

def commit_of(paths):
    def git(*command):
        result = subprocess.run(["git", *command], cwd=ROOT, capture_output=True, text=True)
        # rstrip, since a porcelain line starts with a blank status column
        return result.stdout.rstrip() if result.returncode == 0 else ""
    commit = git("rev-parse", "--short", "HEAD") or "unknown"
    changed = git("status", "--porcelain", "--", *paths)
    return commit + (" with uncommitted changes in " + ", ".join(sorted({line[3:].split("/")[0] + "/"
                                                                          for line in changed.splitlines()}))
                     if changed else "")


def write_report(path, streams, outcomes, header):
    lines = list(header) + ["", "STREAMS", ""]
    lines.append(f"{'stream':18} {'words':>6} {'last cycle':>11}  {'build':>7} {'run':>7}  bench / problem")
    for stream in streams:
        last = str(stream.words[-1][0]) if stream.words else "-"
        build = "reused" if stream.build_reused else f"{stream.build_seconds:.0f} s" if stream.build_seconds else "-"
        run = f"{stream.run_seconds:.1f} s" if stream.run_seconds else "-"
        state = stream.problem or stream.verdict or "file"
        lines.append(f"{stream.name:18} {len(stream.words):>6} {last:>11}  {build:>7} {run:>7}  {state}")
    lines.append("")
    for stream in streams:
        lines.append(f"{stream.name}: {stream.source}")
    lines += ["", "COMPARISONS"]
    for outcome in outcomes:
        lines += ["", f"{outcome.title}: {'PASS' if outcome.passed else 'FAIL'}"]
        lines += [f"  {line}" for line in outcome.lines]
    failed = sum(1 for outcome in outcomes if not outcome.passed)
    lines += ["", f"COMPARE {'PASS' if failed == 0 else 'FAIL'}: {len(outcomes) - failed} of {len(outcomes)} "
                  f"comparisons pass"]
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failed


def comparisons(golden, frozen, base, eco, eco_netlist, eco_cases):
    return [
        compare_exact("frozen RTL against golden", golden, frozen),
        compare_exact("base netlist against golden", golden, base),
        compare_departure("lost-track RTL against golden", golden, eco, eco_cases),
        compare_exact("lost-track netlist against lost-track RTL", eco, eco_netlist),
    ]


# SELF-TEST

def self_test(arguments, work):
    """Bad copies of the streams of the last run, each of which must fail its comparison."""
    eco_cases = Path(arguments.eco_source).resolve() / "tests/cases"
    golden = golden_stream(CASES)
    saved = {}
    for label, name in (("frozen", "frozen RTL"), ("eco", "lost-track RTL")):
        saved[label] = Stream(name, simulated=True)
        log = work / f"{label}_run.log"
        verdicts = [line for line in log.read_text().splitlines() if line.startswith("BENCH ")] if log.is_file() else []
        saved[label].verdict = verdicts[-1] if verdicts else ""
        read_stream(work / f"{label}_stream.txt", saved[label])
        if not saved[label].usable():
            print(f"self-test needs the streams of a run: {label}: {saved[label].why_not()}")
            return 1

    def copy(stream, name=None, words=None, **changes):
        result = Stream(name or stream.name, words=list(stream.words if words is None else words),
                        verdict=stream.verdict, problem=stream.problem, simulated=stream.simulated)
        for key, value in changes.items():
            setattr(result, key, value)
        return result

    def flip(stream, index, bit=0):
        words = list(stream.words)
        cycle, word, last = words[index]
        words[index] = (cycle, word ^ 1 << bit, last)
        return copy(stream, words=words)

    def shift_cycle(stream, index):
        words = list(stream.words)
        cycle, word, last = words[index]
        words[index] = (cycle + 1, word, last)
        return copy(stream, words=words)

    frozen = saved["frozen"]
    eco = saved["eco"]
    lost = next(index for index in range(0, len(golden.words), PACKET_WORDS)
                if rejections(golden.words[index][1]) >= LOST_REJECTIONS)
    cases = [
        ("golden word changed", compare_exact("frozen RTL against golden", flip(golden, 1000), frozen)),
        ("netlist word changed", compare_exact("base netlist against golden", golden,
                                               copy(flip(frozen, 20000, 7), name="base netlist"))),
        ("netlist cycle changed", compare_exact("base netlist against golden", golden,
                                                copy(shift_cycle(frozen, 5000), name="base netlist"))),
        ("stream one packet short",
         compare_exact("base netlist against golden", golden, copy(frozen, words=frozen.words[:-PACKET_WORDS]))),
        ("run stopped", compare_exact("base netlist against golden", golden,
                                      copy(frozen, problem="the run stopped early"))),
        ("bench failed", compare_exact("frozen RTL against golden", golden,
                                       copy(frozen, verdict="BENCH FAIL: 1 errors in workload"))),
        ("revision equal to golden", compare_departure("lost-track RTL against golden", golden,
                                                       copy(golden, name="lost-track RTL"), eco_cases)),
        ("revision off before the lost track",
         compare_departure("lost-track RTL against golden", golden, flip(eco, lost - 1), eco_cases)),
        ("revision header changed", compare_departure("lost-track RTL against golden", golden,
                                                      flip(eco, lost, 9), eco_cases)),
        ("revision one packet short", compare_departure("lost-track RTL against golden", golden,
                                                        copy(eco, words=eco.words[:lost + PACKET_WORDS]), eco_cases)),
        ("netlist without the revision", compare_exact("lost-track netlist against lost-track RTL", eco,
                                                       copy(frozen, name="lost-track netlist"))),
        ("netlist word changed after the lost track",
         compare_exact("lost-track netlist against lost-track RTL", eco,
                       copy(flip(eco, len(eco.words) - 2, 31), name="lost-track netlist"))),
    ]
    rejected = 0
    for name, outcome in cases:
        rejected += not outcome.passed
        print(f"=== self-test {name}: {'rejected as expected' if not outcome.passed else 'NOT REJECTED'}")
        for line in outcome.lines:
            print(f"    {line}")
    print(f"self-test: {'PASS' if rejected == len(cases) else 'FAIL'}, {rejected} of {len(cases)} bad streams "
          f"rejected")
    return 0 if rejected == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description="Cycle-exact comparison of the workload's result stream")
    parser.add_argument("--work", default=str(ROOT / "build/compare"))
    parser.add_argument("--base", help="base revision's database (.odb) or netlist (.v)")
    parser.add_argument("--eco", help="lost-track revision's database (.odb) or netlist (.v)")
    parser.add_argument("--eco-source", default=str(ROOT / "build/eco/source"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--build-timeout", type=float, default=3600.0, help="seconds for each Verilator build")
    parser.add_argument("--run-timeout", type=float, default=1800.0, help="seconds for each simulation")
    parser.add_argument("--self-test", action="store_true", help="check that bad copies of the last streams fail")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if arguments.self_test:
        return self_test(arguments, work)
    if not arguments.base or not arguments.eco:
        parser.error("--base and --eco are required")

    start = time.time()
    design = json.loads((ROOT / "design.json").read_text())
    eco_source = Path(arguments.eco_source).resolve()
    eco_cases = eco_source / "tests/cases"
    eco_design_path = eco_source / "design.json"
    eco_design = json.loads(eco_design_path.read_text()) if eco_design_path.is_file() else None

    # Sources
    frozen_rtl = [ROOT / name for name in design["files"]]
    frozen_bench = [ROOT / name for name in design["bench"]["files"]] + [MONITOR]
    if eco_design:
        eco_rtl = [(ROOT / name).resolve() for name in eco_design["files"]]
        eco_bench = [(ROOT / name).resolve() for name in eco_design["bench"]["files"]] + [MONITOR]
    try:
        netlist_models = cell_models(work) + macro_sources(design["macros"])
    except CheckError as error:
        netlist_models = None
        model_problem = str(error)

    # Two simulation threads halve a netlist's run but double the RTL's.
    golden = golden_stream(CASES)
    frozen = Stream("frozen RTL", "rtl/")
    run_stream(frozen, "frozen", frozen_rtl + RTL_MODELS + frozen_bench, [ROOT / "rtl"], CASES, arguments, work,
               parallel=False)

    base = Stream("base netlist", simulated=True)
    netlist = netlist_of(arguments.base, "base", work, arguments.threads, base)
    if netlist and netlist_models is None:
        base.problem = model_problem
    elif netlist:
        run_stream(base, "base", netlist_models + [netlist] + frozen_bench, [], CASES, arguments, work,
                   parallel=True)

    eco = Stream("lost-track RTL", f"{eco_source / 'rtl'}/", simulated=True)
    eco_netlist = Stream("lost-track netlist", simulated=True)
    if eco_design:
        run_stream(eco, "eco", eco_rtl + RTL_MODELS + eco_bench, [eco_source / "rtl"], eco_cases, arguments, work,
                   parallel=False)
    else:
        eco.problem = f"missing {eco_design_path}; run make eco-source"
    netlist = netlist_of(arguments.eco, "eco_netlist", work, arguments.threads, eco_netlist)
    if netlist and not eco_design:
        eco_netlist.problem = eco.problem
    elif netlist and netlist_models is None:
        eco_netlist.problem = model_problem
    elif netlist:
        run_stream(eco_netlist, "eco_netlist", netlist_models + [netlist] + eco_bench, [], eco_cases, arguments,
                   work, parallel=True)

    streams = [golden, frozen, base, eco, eco_netlist]
    outcomes = comparisons(golden, frozen, base, eco, eco_netlist, eco_cases)
    header = [
        "Cycle-exact comparison of the workload's result stream",
        "",
        f"commit: {commit_of(['rtl', 'tb', 'tests', 'eco', 'scripts', 'design.json'])}",
        f"base revision: {arguments.base}",
        f"lost-track revision: {arguments.eco}",
        f"simulator: Verilator, {arguments.threads} threads, power-up seed {POWER_UP_SEED}; "
        f"{time.time() - start:.0f} s in all",
    ]
    failed = write_report(work / "report.txt", streams, outcomes, header)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
