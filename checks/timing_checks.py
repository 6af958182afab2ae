#!/usr/bin/env python3
# ===========================================================================
# timing_checks.py : timing-check violations of a simulation by kind
# ===========================================================================

import argparse
import re
import sys
from collections import Counter

# Pins of the scan mux, whose checks do not apply while scan_en is low
SCAN_PINS = {"SCD", "SCE"}

CHECK = re.compile(r"\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD) (?:\((?:posedge|negedge) )?(\w+)")


def sdf_limits(path):
    """Largest value of every timing check, by instance, check and pin."""
    limits = {}
    instance = None
    for line in open(path):
        match = re.match(r"\s*\(INSTANCE (.*)\)", line)
        if match:
            instance = match.group(1).replace("\\", "")
            continue
        match = CHECK.match(line)
        if match and instance is not None:
            values = re.findall(r"\(([-0-9.:]*)\)\)*\s*$", line)
            if not values:
                continue
            largest = values[-1].split(":")[-1]
            limits.setdefault((instance, match.group(1).lower()), []).append(
                (match.group(2), 1000.0 * float(largest)))
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations", help="instance, check and limit in ps, one violation a line")
    parser.add_argument("scopes", nargs="+", metavar="SCOPE=SDF")
    args = parser.parse_args()

    # The deepest scope that holds an instance gives its file
    files = {}
    scopes = []
    for pair in args.scopes:
        scope, path = pair.split("=", 1)
        if path not in files:
            files[path] = sdf_limits(path)
        scopes.append((scope + ".", files[path]))
    scopes.sort(key=lambda entry: -len(entry[0]))

    kinds = Counter()
    other = []
    for line in open(args.violations):
        instance, check, limit = line.split()
        pins = set()
        for prefix, limits in scopes:
            if instance.startswith(prefix):
                local = instance[len(prefix):]
                pins = {pin for pin, value in limits.get((local, check), [])
                        if abs(value - float(limit)) < 0.15}
                break
        if pins and pins <= SCAN_PINS:
            kinds["scan"] += 1
        elif re.search(r"(^|\.)meta\$", instance):
            kinds["first"] += 1
        else:
            kinds["other"] += 1
            other.append(f"{instance} {check}")

    print(sum(kinds.values()), kinds["first"], kinds["scan"], kinds["other"], other[0] if other else "-")


if __name__ == "__main__":
    sys.exit(main())
