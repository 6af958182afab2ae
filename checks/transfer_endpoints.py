#!/usr/bin/env python3
# ===========================================================================
# transfer_endpoints.py : table of tight hold endpoints with their setup
# ===========================================================================
"""Usage: transfer_endpoints.py HOLD_LIST SETUP_LIST TITLE"""

import re
import sys


def read_rows(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def main():
    hold_rows = read_rows(sys.argv[1])
    setup = {row[0]: row[1] for row in read_rows(sys.argv[2])}
    missing = [row[0] for row in hold_rows if row[0] not in setup]
    if missing:
        sys.exit(f"no setup figure for {len(missing)} endpoints, first {missing[0]}")

    print(sys.argv[3])
    print(f"{'endpoint':58} {'hold_ns':>8} {'setup_ns':>9}  startpoint")
    for pin, slack, start in sorted(hold_rows, key=lambda row: (row[0].split('/')[0], float(row[1]))):
        print(f"{pin:58} {float(slack):8.3f} {setup[pin]:>9}  {start}")

    print()
    print(f"{'instance':10} {'endpoints':>9} {'worst_hold':>10} {'failing':>7} {'least_setup':>11}")
    for instance in sorted({row[0].split('/')[0] for row in hold_rows}):
        rows = [row for row in hold_rows if row[0].split('/')[0] == instance]
        holds = [float(row[1]) for row in rows]
        setups = [float(setup[row[0]]) for row in rows if re.match(r'^-?[0-9.]+$', setup[row[0]])]
        print(f"{instance:10} {len(rows):9d} {min(holds):10.3f} {sum(h < 0 for h in holds):7d} "
              f"{(min(setups) if setups else float('nan')):11.3f}")


if __name__ == "__main__":
    main()
