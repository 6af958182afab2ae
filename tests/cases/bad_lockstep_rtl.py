#!/usr/bin/env python3
# ===========================================================================
# bad_lockstep_rtl.py : link_pair copy with its idle ring data changed
# ===========================================================================
#
# bad_lockstep_rtl.py LINK_PAIR_IN LINK_PAIR_OUT
# Bit 0 of the partition's ring_out_data is inverted in every ring cycle in
# which ring_out_valid is low. The next ring node takes data only with
# valid, so the bench still passes.

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_lockstep_rtl.py LINK_PAIR_IN LINK_PAIR_OUT")
    source, target = sys.argv[1:]
    text = open(source).read()

    text, found = re.subn(r"^(\s*)(\w*ring_node u_ring \()",
                          r"\1logic [7:0] ring_word;\n\n"
                          r"\1assign ring_out_data = ring_out_valid ? ring_word : ring_word ^ 8'h01;\n\n\1\2",
                          text, flags=re.MULTILINE)
    if found != 1:
        sys.exit(f"bad_lockstep_rtl.py: ring node instance not found in {source}")
    text, found = re.subn(r"(\.out_data\s*)\(ring_out_data\)", r"\1(ring_word)", text)
    if found != 1:
        sys.exit(f"bad_lockstep_rtl.py: out_data connection not found in {source}")

    with open(target, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
