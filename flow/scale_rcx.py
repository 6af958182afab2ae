#!/usr/bin/env python3
# ===========================================================================
# scale_rcx.py : extraction rules with capacitance scaled for a corner
# ===========================================================================
"""Writes a copy of OpenRCX extraction rules with every capacitance of the
pattern tables multiplied by one factor. Resistance tables stay as they are.

    scale_rcx.py RULES FACTOR OUT
"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]

    lines = []
    capacitance = False
    scaled = 0
    with open(source) as rules:
        for line in rules:
            fields = line.split()
            if fields[:1] == ["Metal"]:
                capacitance = "RESOVER" not in fields
            elif capacitance and len(fields) == 4 and fields[0].replace(".", "", 1).isdigit():
                # distance, coupling, fringe, resistance
                fields[1] = repr(float(fields[1]) * factor)
                fields[2] = repr(float(fields[2]) * factor)
                line = " ".join(fields) + "\n"
                scaled += 1
            lines.append(line)

    if scaled == 0:
        sys.exit(f"scale_rcx.py: no capacitance table found in {source}")
    with open(target, "w") as out:
        out.writelines(lines)
    print(f"{target}: {scaled} rows scaled by {factor}")


if __name__ == "__main__":
    main()
