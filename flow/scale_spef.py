#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every resistance and capacitance scaled.

The flow's repair after routing times the slow corner with the extraction's
resistance and capacitance raised, and the fast corner with them lowered, as
the sign-off corners are defined (maximum RC at slow, minimum RC at fast).

    scale_spef.py IN OUT FACTOR
"""
import sys


def scale(path_in, path_out, factor):
    section = None
    with open(path_in) as src, open(path_out, "w") as dst:
        for line in src:
            if line.startswith("*"):
                head = line.split(None, 1)[0]
                if head == "*D_NET":
                    parts = line.split()
                    if len(parts) != 3:
                        raise SystemExit(f"unparsed *D_NET line: {line.strip()}")
                    line = f"*D_NET {parts[1]} {float(parts[2]) * factor:.6g}\n"
                    section = None
                elif head in ("*CAP", "*RES"):
                    section = head
                elif head in ("*CONN", "*END", "*INDUC"):
                    section = None
                dst.write(line)
                continue
            if section is not None and line.strip():
                parts = line.split()
                if len(parts) not in (3, 4):
                    raise SystemExit(f"unparsed {section} line: {line.strip()}")
                parts[-1] = f"{float(parts[-1]) * factor:.6g}"
                line = " ".join(parts) + "\n"
            dst.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
