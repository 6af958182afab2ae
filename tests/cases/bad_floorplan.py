#!/usr/bin/env python3
# ===========================================================================
# bad_floorplan.py : placed DEF copy with a misplaced pin and SRAM
# ===========================================================================

import re
import sys

FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def macro_size(lef_file):
    with open(lef_file) as lef:
        text = lef.read()
    name = re.search(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE).group(1)
    width, height = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.MULTILINE).groups()
    return name, float(width), float(height)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: bad_floorplan.py PLACED.def SRAM.lef PIN COPY.def")
    source, lef_file, pin, copy = sys.argv[1:]

    macro, width, _ = macro_size(lef_file)
    with open(source) as def_file:
        lines = def_file.read().split("\n")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:40])).group(1))

    # SRAM placements
    placement = re.compile(r"^(\s*- (\S+) " + re.escape(macro) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) )(\S+)( ;.*)$")
    srams = []
    for index, line in enumerate(lines):
        found = placement.match(line)
        if found:
            srams.append((int(found.group(4)), int(found.group(3)), index, found))
    if not srams:
        sys.exit("bad_floorplan.py: no %s in %s" % (macro, source))

    # The northmost SRAM is flipped about its horizontal axis
    _, _, index, found = max(srams)
    lines[index] = found.group(1) + FLIPPED[found.group(5)] + found.group(6)
    print("bad floorplan: %s turned from %s to %s" % (found.group(2), found.group(5), FLIPPED[found.group(5)]))

    # The pin moves along the south edge to the middle of the SRAM column,
    # on the site grid
    site = round(0.48 * units)
    column_from = min(x for _, x, _, _ in srams)
    column_to = max(x for _, x, _, _ in srams) + round(width * units)
    middle = (column_from + column_to) // 2 // site * site
    start = next((i for i, line in enumerate(lines) if re.match(r"^\s*- " + re.escape(pin) + r" \+ NET ", line)), None)
    if start is None:
        sys.exit("bad_floorplan.py: no pin %s in %s" % (pin, source))
    location = re.compile(r"^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \S+ ;)$")
    for index in range(start, len(lines)):
        moved = location.match(lines[index])
        if moved:
            lines[index] = moved.group(1) + str(middle) + moved.group(3)
            break
    else:
        sys.exit("bad_floorplan.py: pin %s has no location" % pin)
    print("bad floorplan: %s moved from x %.2f to %.2f um, under the SRAM column" % (pin, int(moved.group(2)) / units, middle / units))

    with open(copy, "w") as def_file:
        def_file.write("\n".join(lines))


if __name__ == "__main__":
    main()
