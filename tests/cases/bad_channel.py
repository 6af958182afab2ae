#!/usr/bin/env python3
# ===========================================================================
# bad_channel.py : top DEF copy with one partition moved east
# ===========================================================================

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: bad_channel.py PLACED.def INSTANCE SHIFT_UM COPY.def")
    source, instance, shift_um, copy = sys.argv[1:]

    with open(source) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shift = round(float(shift_um) * units)

    pattern = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))",
                         re.MULTILINE)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}", text)
    if count != 1:
        sys.exit(f"bad_channel.py: {count} placements of {instance} in {source}")

    with open(copy, "w") as def_file:
        def_file.write(text)
    print(f"bad_channel.py: {instance} moved {shift_um} um east")


if __name__ == "__main__":
    main()
