#!/usr/bin/env python3
# ===========================================================================
# bad_pin_changes.py : ambiguous setup where only D changed
# ===========================================================================

import bisect
import sys

from timing_checks import (LIMIT_MATCH_PS, STEPS_PER_NS, STEPS_PER_PS, read_first_stages, read_pin_changes,
                           read_scan_entries, register, sdf_limits)


def main():
    if len(sys.argv) != 10:
        sys.exit("usage: bad_pin_changes.py VIOLATIONS PINS RECORD FIRST_STAGES ENTRIES SCOPE PREFIX SDF COPY")
    violations, pin_list, record, stage_list, entry_list, scope, prefix, sdf, copy = sys.argv[1:]
    changes = read_pin_changes(pin_list, record)
    stages = read_first_stages(stage_list)
    entries = read_scan_entries(entry_list)
    limits = sdf_limits(sdf)

    # An entry, not a first stage, whose setup at D and at SCD share a limit,
    # and a clock edge after a change of D with no change of SCD within that
    # limit before it
    found = None
    for name in sorted(entries):
        if not name.startswith(prefix) or register(name) in stages:
            continue
        if (name, "D") not in changes or (name, "SCD") not in changes:
            continue
        values = limits.get((name[len(prefix):], "setup"), [])
        scan_limits = [value for pin, value in values if pin == "SCD"]
        shared = [value for pin, value in values if pin == "D"
                  and any(abs(value - other) < LIMIT_MATCH_PS for other in scan_limits)]
        if not shared:
            continue
        limit = round(shared[0] * STEPS_PER_PS)
        scan_data = changes[(name, "SCD")]
        for step in changes[(name, "D")]:
            clocks = [clock for clock in range(step + 1, step + limit)
                      if bisect.bisect_right(scan_data, clock) == bisect.bisect_left(scan_data, clock - limit)]
            if step > 0 and clocks:
                found = name, limit, step, clocks[len(clocks) // 2]
                break
        if found:
            break
    if not found:
        sys.exit(f"bad_pin_changes.py: no entry under {prefix} with a setup limit shared by D and SCD "
                 "and a change of D alone")
    name, limit, step, clock = found

    with open(violations) as source, open(copy, "w") as output:
        output.write(source.read())
        output.write(f"{scope}.{name} setup {limit / STEPS_PER_PS:.1f} {(limit - clock + step) / STEPS_PER_PS:.1f} "
                     f"{step / STEPS_PER_NS:.4f}\n")
    print(name)


if __name__ == "__main__":
    main()
