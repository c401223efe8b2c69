"""Runs the continuous-integration steps in order and reports each one."""
import subprocess
import sys
import time

STEPS = [
    ("bench", ["make", "bench"]),
    ("mutants", ["make", "mutants"]),
    ("flow and early sign-off", ["make", "early"]),
]


def main():
    passed = []
    failed = []
    for name, command in STEPS:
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
