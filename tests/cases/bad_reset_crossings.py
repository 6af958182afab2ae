#!/usr/bin/env python3
# ===========================================================================
# bad_reset_crossings.py : transfer register on the word reset again
# ===========================================================================

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_reset_crossings.py NETLIST.v COPY.v")
    source, copy = sys.argv[1:]

    with open(source) as netlist:
        text = netlist.read()

    # The net that the word reset synchronizer drives
    bypass = re.search(r"\\u_reset_word\.u_bypass\s+\(\s*\.X\(([^)]+)\)", text)
    if not bypass:
        sys.exit("bad_reset_crossings.py: no word reset synchronizer output found")
    word_reset = bypass.group(1).strip()

    # Every asynchronous clear of link a's transfer register is moved to it,
    # as in release 1.3, where the word reset cleared that register at once
    cell = re.compile(r"(\\u_link_a\.u_aligner\.transfer_\S+\s+\(.*?\.RESET_B\()([^)]+)(\))", re.DOTALL)
    text, count = cell.subn(lambda match: match.group(1) + word_reset + match.group(3), text)
    if count == 0:
        sys.exit("bad_reset_crossings.py: no transfer register flop found")

    with open(copy, "w") as output:
        output.write(text)
    print(f"bad_reset_crossings.py: {count} transfer flops of link a moved to {word_reset}")


if __name__ == "__main__":
    main()
