"""Runs the steps of the continuous integration or of the sign-off in order and
reports each one. Every step runs, so one failure does not hide another."""
import subprocess
import sys
import time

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
        ("four-state simulation", ["make", "four-state"]),
        ("scan shift simulation", ["make", "scan-shift"]),
        ("clock report", ["make", "clock-report"]),
        ("TopMetal2 check", ["make", "topmetal2"]),
        ("sign-off", ["make", "signoff-run"]),
        ("lost-track layout", ["make", "eco-layout"]),
        ("lost-track closure", ["make", "eco-closure"]),
        ("lost-track cell count", ["make", "eco-cells"]),
        ("lost-track scan shift simulation", ["make", "eco-scan-shift"]),
        ("lost-track clock report", ["make", "eco-clock-report"]),
        ("lost-track sign-off", ["make", "eco-signoff-run"]),
        ("cycle-exact comparison", ["make", "compare"]),
    ],
}


def main():
    passed = []
    failed = []
    for name, command in STEPS[sys.argv[1] if len(sys.argv) > 1 else "ci"]:
        start = time.time()
        print(f"== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command)
        minutes = (time.time() - start) / 60
        if result.returncode == 0:
            passed.append(name)
            print(f"== {name}: passed in {minutes:.1f} min", flush=True)
        else:
            failed.append(name)
            print(f"== {name}: FAILED (exit {result.returncode}) in {minutes:.1f} min", flush=True)
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
