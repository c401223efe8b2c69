#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def main():
    copy = Path(sys.argv[1])
    path = copy / "design.json"
    design = json.loads(path.read_text())

    # Sign-off reads every path from the project's root, so the copy's files
    # are named with the copy's folder in front. The flow's configuration and
    # constraints stay the project's own.
    def moved(name):
        return str(copy / name)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])

    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
