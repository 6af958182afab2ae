#!/usr/bin/env python3
# ===========================================================================
# bad_netlist.py : netlist copy with one gate changed
# ===========================================================================

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_netlist.py NETLIST.v COPY.v")
    source, copy = sys.argv[1:]

    with open(source) as netlist:
        text = netlist.read()

    # The first NAND2 becomes a NOR2, which has the same pins and differs
    # whenever exactly one input is high
    cell = re.compile(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)", re.MULTILINE)
    found = cell.search(text)
    if found is None:
        sys.exit("bad_netlist.py: no sg13g2_nand2_1 in " + source)
    text = text[:found.start()] + cell.sub(r"\1sg13g2_nor2_1\2\3", text[found.start():], count=1)

    with open(copy, "w") as netlist:
        netlist.write(text)
    print("bad netlist: %s changed from sg13g2_nand2_1 to sg13g2_nor2_1" % found.group(3))


if __name__ == "__main__":
    main()
