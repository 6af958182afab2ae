#!/usr/bin/env python3
# ===========================================================================
# bad_hold_sdf.py : SDF copy with one hold check made large
# ===========================================================================

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: bad_hold_sdf.py TOP.sdf COPY.sdf INSTANCE PIN HOLD_PS")
    source, copy, instance, pin, hold_ps = sys.argv[1:]
    value = float(hold_ps) / 1000.0

    with open(source) as sdf:
        lines = sdf.read().split("\n")

    # The hold of the rising data edge, every value of its triple
    wanted = "(INSTANCE " + re.sub(r"([.\[\]$])", r"\\\1", instance) + ")"
    check = re.compile(r"(\s*\(HOLD \(posedge %s\) \(posedge \w+\) )\(([^)]*)\)(.*)" % re.escape(pin))
    inside = False
    changed = 0
    for index, line in enumerate(lines):
        if line.strip() == wanted:
            inside = True
        elif inside and line.strip().startswith("(INSTANCE"):
            break
        elif inside and check.match(line):
            match = check.match(line)
            values = ":".join(f"{value:.4f}" if part else "" for part in match.group(2).split(":"))
            lines[index] = f"{match.group(1)}({values}){match.group(3)}"
            changed += 1

    if changed != 1:
        sys.exit(f"bad_hold_sdf.py: {changed} hold checks of {instance}/{pin} in {source}, expected one")
    with open(copy, "w") as sdf:
        sdf.write("\n".join(lines))
    print(f"bad_hold_sdf.py: hold of {instance}/{pin} set to {hold_ps} ps")


if __name__ == "__main__":
    main()
