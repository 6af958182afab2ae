#!/usr/bin/env python3
# ===========================================================================
# bad_first_stages.py : first-stage list without its most violated entry
# ===========================================================================

import sys
from collections import Counter


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: bad_first_stages.py LIST VIOLATIONS DESIGN_SCOPE COPY")
    source, violations, design, copy = sys.argv[1:]

    with open(source) as listing:
        lines = listing.read().splitlines()
    stages = {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}

    counts = Counter()
    for line in open(violations):
        name = line.split()[0][len(design) + 1:].split("$")[0]
        if name in stages:
            counts[name] += 1
    if not counts:
        sys.exit(f"bad_first_stages.py: no violation at a listed first stage in {violations}")
    dropped = counts.most_common(1)[0][0]

    with open(copy, "w") as output:
        output.writelines(line + "\n" for line in lines if line.split()[:1] != [dropped])
    print(dropped)


if __name__ == "__main__":
    main()
