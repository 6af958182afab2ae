#!/usr/bin/env python3
# ===========================================================================
# bad_view.py : view copy with one pin moved or one arc dropped
# ===========================================================================

import re
import sys


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("bad_view.py: unbalanced braces")


# Every shape of the pin moves along x by the given microns
def move_pin(source, pin, shift, copy):
    lines = open(source).read().split("\n")
    try:
        start = lines.index(f"  PIN {pin}")
        end = lines.index(f"  END {pin}", start)
    except ValueError:
        sys.exit(f"bad_view.py: no pin {pin} in {source}")
    moved = 0
    for index in range(start, end):
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)", lines[index])
        if match:
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            lines[index] = f"{match.group(1)}{x1 + shift:g} {y1:g} {x2 + shift:g} {y2:g}{match.group(6)}"
            moved += 1
    if not moved:
        sys.exit(f"bad_view.py: pin {pin} has no shapes")
    open(copy, "w").write("\n".join(lines))
    print(f"bad_view.py: {moved} shapes of {pin} moved {shift:g} um")


# The pin's first timing group of the given type is left out
def drop_arc(source, pin, timing_type, copy):
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"bad_view.py: no pin {pin} in {source}")
    end = block_end(text, start)
    position = start
    while True:
        group = text.find("timing()", position, end)
        if group < 0:
            sys.exit(f"bad_view.py: pin {pin} has no {timing_type} arc")
        group_end = block_end(text, group)
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[group:group_end]):
            break
        position = group_end
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', text[group:group_end])
    line_start = text.rfind("\n", 0, group) + 1
    open(copy, "w").write(text[:line_start] + text[group_end:].lstrip(" ").removeprefix("\n"))
    print(f"bad_view.py: {timing_type} arc of {pin} to {related.group(1) if related else '?'} left out")


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("pin", "arc"):
        sys.exit("usage: bad_view.py pin VIEW.lef PIN SHIFT_UM COPY.lef\n"
                 "       bad_view.py arc VIEW.lib PIN TIMING_TYPE COPY.lib")
    kind, source, pin, value, copy = sys.argv[1:]
    if kind == "pin":
        move_pin(source, pin, float(value), copy)
    else:
        drop_arc(source, pin, value, copy)


if __name__ == "__main__":
    main()
