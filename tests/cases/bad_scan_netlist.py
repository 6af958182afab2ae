#!/usr/bin/env python3
# ===========================================================================
# bad_scan_netlist.py : netlist copy with scan links swapped and broken
# ===========================================================================

import argparse
import re
import sys


def chain_flops(path, index):
    """Names of the flops of one chain, in shift order."""
    flops = []
    current = None
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
            elif words and words[0] == "flop" and current == index:
                flops.append(words[2].replace("\\", ""))
    if len(flops) < 3:
        sys.exit("bad_scan_netlist.py: chain %d has %d flops in %s" % (index, len(flops), path))
    return flops


def instance_span(text, name):
    """Start and end of the instance statement of a flop."""
    found = re.search(r"^\s*\S+\s+(?:\\%s |%s)\s*\(" % (re.escape(name), re.escape(name)), text, re.MULTILINE)
    if found is None:
        sys.exit("bad_scan_netlist.py: no instance %s" % name)
    return found.start(), text.index(";", found.end())


def scan_data(text, name):
    """Span and net of the SCD connection of a flop."""
    start, end = instance_span(text, name)
    found = re.compile(r"\.SCD\(((?:[^()]|\\\S+ )*)\)").search(text, start, end)
    if found is None:
        sys.exit("bad_scan_netlist.py: %s has no SCD pin" % name)
    return found.start(1), found.end(1), found.group(1)


def main():
    parser = argparse.ArgumentParser(description="Netlist copy with scan links swapped and broken.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("copy")
    parser.add_argument("--swap", type=int, required=True, help="chain whose two links are swapped")
    parser.add_argument("--break", dest="broken", type=int, required=True, help="chain whose link is opened")
    arguments = parser.parse_args()
    if arguments.swap == arguments.broken:
        sys.exit("bad_scan_netlist.py: swap and break need two different chains")

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # The links into the flops at a third and two thirds of one chain change
    # places, which shortens it and closes a loop off it
    flops = chain_flops(arguments.chains, arguments.swap)
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    edits = []
    first_start, first_end, first_net = scan_data(text, first)
    second_start, second_end, second_net = scan_data(text, second)
    edits.append((first_start, first_end, second_net))
    edits.append((second_start, second_end, first_net))

    # The link into the middle flop of another chain is left open
    flops = chain_flops(arguments.chains, arguments.broken)
    middle = flops[len(flops) // 2]
    middle_start, middle_end, middle_net = scan_data(text, middle)
    edits.append((middle_start, middle_end, ""))

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    with open(arguments.copy, "w") as copy:
        copy.write(text)

    print("chain %d: scan data of %s (%s) and %s (%s) swapped"
          % (arguments.swap, first, first_net.strip(), second, second_net.strip()))
    print("chain %d: scan data of %s (%s) left open" % (arguments.broken, middle, middle_net.strip()))


if __name__ == "__main__":
    main()
