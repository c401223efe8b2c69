"""Runs the steps of the continuous integration or of the sign-off in order and
reports each one. Every step runs, so one failure does not hide another.

A step given as a list of steps runs them side by side, each with its output
in a log of its own under build/steps/, whose last lines are printed when it
ends. The sign-off runs both levels so: each run's DRC deck takes about three
hours whatever the job count, since one part of the deck is one process."""
import os
import subprocess
import sys
import time

PAIR_CORES = os.environ.get("SIGNOFF_PAIR_CORES", "4")

STEPS = {
    "ci": [
        ("bench and coverage", ["make", "bench"]),
        ("four-state simulation", ["make", "four-state"]),
        ("mutants", ["make", "mutants"]),
        ("lost-track revision bench", ["make", "eco-bench"]),
        ("flow and early sign-off", ["make", "early"]),
    ],
    "signoff": [
        ("flow to the GDS", ["make", "closure"]),
        ("lost-track layout", ["make", "eco-layout"]),
        ("lost-track closure", ["make", "eco-closure"]),
        ("four-state simulation", ["make", "four-state"]),
        ("scan shift simulation", ["make", "scan-shift"]),
        ("clock report", ["make", "clock-report"]),
        ("TopMetal2 check", ["make", "topmetal2"]),
        ("lost-track cell count", ["make", "eco-cells"]),
        ("lost-track scan shift simulation", ["make", "eco-scan-shift"]),
        ("cycle-exact comparison", ["make", "compare"]),
        [
            ("sign-off", ["make", "signoff-run", f"SIGNOFF_CORES={PAIR_CORES}"]),
            ("lost-track sign-off", ["make", "eco-signoff-run", f"SIGNOFF_CORES={PAIR_CORES}"]),
        ],
    ],
}

LOG_DIR = os.path.join("build", "steps")
TAIL_LINES = 8


def run_one(name, command):
    start = time.time()
    print(f"== {name}: {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    return result.returncode, (time.time() - start) / 60


def log_name(name):
    return os.path.join(LOG_DIR, name.replace(" ", "_") + ".log")


def run_side_by_side(steps):
    os.makedirs(LOG_DIR, exist_ok=True)
    running = []
    for name, command in steps:
        log = open(log_name(name), "w")
        print(f"== {name}: {' '.join(command)} (side by side, log {log_name(name)})", flush=True)
        running.append((name, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, time.time()))
    results = []
    for name, process, log, start in running:
        code = process.wait()
        log.close()
        with open(log_name(name)) as text:
            tail = text.read().splitlines()[-TAIL_LINES:]
        for line in tail:
            print(f"   {name}: {line}")
        results.append((name, code, (time.time() - start) / 60))
    return results


def main():
    passed = []
    failed = []
    for step in STEPS[sys.argv[1] if len(sys.argv) > 1 else "ci"]:
        if isinstance(step, list):
            results = run_side_by_side(step)
        else:
            code, minutes = run_one(*step)
            results = [(step[0], code, minutes)]
        for name, code, minutes in results:
            if code == 0:
                passed.append(name)
                print(f"== {name}: passed in {minutes:.1f} min", flush=True)
            else:
                failed.append(name)
                print(f"== {name}: FAILED (exit {code}) in {minutes:.1f} min", flush=True)
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
