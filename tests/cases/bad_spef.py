#!/usr/bin/env python3
# ===========================================================================
# bad_spef.py : SPEF copy with one loaded net's parasitics left out
# ===========================================================================

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_spef.py LEVEL.spef COPY.spef")
    source, copy = sys.argv[1:]

    with open(source) as spef:
        lines = spef.read().split("\n")

    # The first net with a driver and at least one input load
    start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
            directions = set()
        elif start is not None and line.startswith("*I "):
            directions.add(line.split()[2])
        elif start is not None and line.startswith("*END"):
            if {"I", "O"} <= directions:
                end = index
                break
            start = None
    else:
        sys.exit(f"bad_spef.py: no loaded net in {source}")

    net = lines[start].split()[1]
    with open(copy, "w") as spef:
        spef.write("\n".join(lines[:start] + lines[end + 1:]))
    print(f"bad_spef.py: parasitics of net {net} left out")


if __name__ == "__main__":
    main()
