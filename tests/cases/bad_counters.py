#!/usr/bin/env python3
# ===========================================================================
# bad_counters.py : counter RTL copies that wrap instead of saturating
# ===========================================================================

import os
import re
import sys

# File, the saturating text and what replaces it
CHANGES = [
    ("pair_counter.sv",
     r"\n[ \t]*end else if \(sum\[16\]\) begin\n[ \t]*count <= 16'hFFFF;",
     ""),
    ("top_regs.sv",
     r"\(lost > 16'hFFFF - \{12'd0, l1a_lost\}\) \? 16'hFFFF : ",
     ""),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_counters.py RTL_DIR OUT_DIR")
    rtl_dir, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)

    for name, pattern, replacement in CHANGES:
        with open(os.path.join(rtl_dir, name)) as source:
            text = source.read()
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"bad_counters.py: the saturation of {name} was found {count} times, expected once")
        with open(os.path.join(out_dir, name), "w") as copy:
            copy.write(text)
        print(f"bad_counters.py: {out_dir}/{name} wraps at 16 bits")


if __name__ == "__main__":
    main()
