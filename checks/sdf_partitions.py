#!/usr/bin/env python3
# ===========================================================================
# sdf_partitions.py : top SDF that leaves the partitions to their own
# ===========================================================================

import argparse
import re
import sys

WIRE = re.compile(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")


def cell_blocks(lines):
    """Header lines, then each CELL block as a list of lines, then the end."""
    blocks = []
    depth = 0
    for line in lines:
        if depth == 0 and line.strip() == "(CELL":
            blocks.append([line])
            depth = 1
        elif depth == 0:
            blocks.append(line)
        else:
            blocks[-1].append(line)
            depth += line.count("(") - line.count(")")
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="SDF of the top as the router writes it")
    parser.add_argument("partition", help="SDF of the partition")
    parser.add_argument("cell", help="cell name of the partition at the top")
    parser.add_argument("output")
    args = parser.parse_args()

    # Loads inside the partition of each of its input pins
    loads = {}
    for line in open(args.partition):
        match = WIRE.match(line)
        if match and "/" not in match.group(1):
            loads.setdefault(match.group(1), []).append(match.group(2))

    blocks = cell_blocks(open(args.top).read().split("\n"))
    design = ""
    instances = set()
    for block in blocks:
        if isinstance(block, list):
            text = "\n".join(block)
            cell_type = re.search(r'\(CELLTYPE "([^"]+)"\)', text).group(1)
            instance = re.search(r"\(INSTANCE ?([^)]*)\)", text).group(1)
            if cell_type == args.cell:
                instances.add(instance)
            elif instance == "":
                design = cell_type

    # The partition's Liberty arcs are dropped, and the top's wire into a
    # partition pin is added to the partition's own wire from that pin to
    # each load inside, because the simulation applies no delay to the pin
    # of a module instance.
    output = []
    increments = []
    moved = 0
    unloaded = []
    for block in blocks:
        if not isinstance(block, list):
            if block.strip() == ")" and increments:
                output += [" (CELL", f'  (CELLTYPE "{design}")', "  (INSTANCE)", "  (DELAY", "   (INCREMENT"]
                output += increments
                output += ["   )", "  )", " )"]
            output.append(block)
            continue
        text = "\n".join(block)
        if f'(CELLTYPE "{args.cell}")' in text:
            continue
        kept = []
        for line in block:
            match = WIRE.match(line)
            target = match.group(2).split("/", 1) if match else []
            if len(target) == 2 and target[0] in instances:
                moved += 1
                if target[1] not in loads:
                    unloaded.append(match.group(2))
                for load in loads.get(target[1], []):
                    increments.append(f"    (INTERCONNECT {match.group(1)} {target[0]}/{load} {match.group(3)})")
            else:
                kept.append(line)
        output += kept

    if unloaded:
        sys.exit(f"sdf_partitions.py: {len(unloaded)} wires end at a partition pin without a load inside, "
                 f"{' '.join(unloaded[:4])}")
    with open(args.output, "w") as sdf:
        sdf.write("\n".join(output))
    print(f"sdf_partitions.py: {len(instances)} instances of {args.cell} left to their own file, "
          f"{moved} wires into their pins moved to {len(increments)} loads inside")


if __name__ == "__main__":
    main()
