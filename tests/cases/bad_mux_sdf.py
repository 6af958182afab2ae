#!/usr/bin/env python3
# ===========================================================================
# bad_mux_sdf.py : SDF copy with a slower rise at one cell's output
# ===========================================================================

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: bad_mux_sdf.py TOP.sdf COPY.sdf INSTANCE RISE_PS")
    source, copy, instance, rise_ps = sys.argv[1:]
    added = float(rise_ps) / 1000.0

    with open(source) as sdf:
        lines = sdf.read().split("\n")

    # The rise value is the first triple of each path of the instance
    wanted = f"(INSTANCE {instance.replace('.', chr(92) + '.')})"
    inside = False
    changed = 0
    for index, line in enumerate(lines):
        if line.strip() == wanted:
            inside = True
        elif inside and line.strip().startswith("(INSTANCE"):
            break
        elif inside and line.strip().startswith("(IOPATH"):
            match = re.match(r"(\s*\(IOPATH \S+ \S+ )\(([^)]*)\)(.*)", line)
            values = ":".join(f"{float(value) + added:.4f}" if value else "" for value in match.group(2).split(":"))
            lines[index] = f"{match.group(1)}({values}){match.group(3)}"
            changed += 1

    if changed == 0:
        sys.exit(f"bad_mux_sdf.py: no path of {instance} in {source}")
    with open(copy, "w") as sdf:
        sdf.write("\n".join(lines))
    print(f"bad_mux_sdf.py: rise of {changed} paths of {instance} raised by {rise_ps} ps")


if __name__ == "__main__":
    main()
