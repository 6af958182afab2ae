#!/usr/bin/env python3
# ===========================================================================
# bad_reset_sync.py : word synchronizer's last stage on the raw reset
# ===========================================================================

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_reset_sync.py NETLIST.v COPY.v")
    source, copy = sys.argv[1:]

    with open(source) as netlist:
        text = netlist.read()

    # The last stage takes the raw reset port as its data, so the domain
    # would leave reset as the port rises, with no stage between
    cell = re.compile(r"(\\u_reset_word\.sync\$\S+\s+\(.*?\.D\()([^)]+)(\))", re.DOTALL)
    text, count = cell.subn(lambda match: match.group(1) + "rst_word_n" + match.group(3), text)
    if count != 1:
        sys.exit("bad_reset_sync.py: %d last stages of the word synchronizer found, 1 expected" % count)

    with open(copy, "w") as output:
        output.write(text)
    print("bad_reset_sync.py: u_reset_word.sync takes rst_word_n")


if __name__ == "__main__":
    main()
