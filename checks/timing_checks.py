#!/usr/bin/env python3
# ===========================================================================
# timing_checks.py : timing-check violations judged by instance
# ===========================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Pins of the scan mux
SCAN_PINS = {"SCD", "SCE"}

# Checks that a first stage may fail at the pin of its asynchronous input
EXPECTED_CHECKS = {
    "D": {"setup", "hold"},
    "RESET_B": {"recovery", "removal"},
}

# Names that the layout gives the first stages of synchronizers
FIRST_STAGE_PATTERN = "*.meta$*"

# Checks that a scan flop fed from an asynchronous tree may fail. The cell
# model checks SCD against CLK even while SCE is low, and a lockup latch
# passes functional data of the other clock on to SCD in mode full.
ENTRY_PIN = "SCD"
ENTRY_CHECKS = {"setup", "hold"}

# The SDF and the violation list both give limits to 0.1 ps, so a pin is
# matched to a limit within half of that. Setup at D and at SCD of one flop
# differ by 0.1 ps at the fast corner.
LIMIT_MATCH_PS = 0.05

CHECK = re.compile(r"\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD) (?:\((?:posedge|negedge) )?(\w+)")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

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


def netlist_instances(path):
    """Cell type and name of every instance, by module."""
    modules = defaultdict(list)
    module = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["module"]:
            module = words[1].split("(")[0]
            continue
        if words[:1] == ["endmodule"]:
            module = None
            continue
        match = INSTANCE.match(line)
        if module and match:
            modules[module].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def read_first_stages(path):
    stages = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[1] not in EXPECTED_CHECKS:
            raise InputError(f"line {number} of {path} not understood")
        stages[words[0]] = words[1]
    return stages


def read_scan_entries(path):
    entries = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise InputError(f"line {number} of {path} not understood")
        entries.add(words[0])
    return entries


def read_violations(path):
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        raise InputError(f"no violation list {path} from the simulation") from None
    violations = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            violations.append((words[0], words[1], float(words[2]), float(words[3]), float(words[4])))
        except ValueError:
            raise InputError(f"line {number} of {path} not understood") from None
    return violations


def register(name):
    """Register of a flop as the RTL names it, without the cell's suffix."""
    return name.split("$")[0]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def design_instances(top_netlist, top, partition_netlist, partition):
    """Hierarchical name of every cell of the top and of each partition instance."""
    top_instances = netlist_instances(top_netlist)[top]
    partition_instances = netlist_instances(partition_netlist)[partition]
    if not top_instances or not partition_instances:
        raise InputError(f"no module {top} in {top_netlist} or {partition} in {partition_netlist}")
    names = [name for cell_type, name in top_instances if cell_type != partition]
    for cell_type, name in top_instances:
        if cell_type == partition:
            names += [f"{name}.{inner}" for _, inner in partition_instances]
    return names


def judge(violations, stages, entries, design, scopes):
    """Report lines of item, figure and verdict."""
    expected = defaultdict(list)
    crossing = defaultdict(list)
    unexpected = defaultdict(list)
    scan = 0
    for instance, check, limit, short, _ in violations:
        if not instance.startswith(design + "."):
            unexpected[(instance, check, "unknown pin")].append(short)
            continue
        local = instance[len(design) + 1:]

        # The deepest scope that holds the instance gives its limits
        pins = set()
        for prefix, limits in scopes:
            if instance.startswith(prefix):
                pins = {pin for pin, value in limits.get((instance[len(prefix):], check), [])
                        if abs(value - limit) < LIMIT_MATCH_PS}
                break
        pin_name = "/".join(sorted(pins)) or "unknown pin"

        stage_pin = stages.get(register(local))
        if stage_pin and pins == {stage_pin} and check in EXPECTED_CHECKS[stage_pin]:
            expected[(register(local), check, pin_name)].append(short)
        elif local in entries and pins == {ENTRY_PIN} and check in ENTRY_CHECKS:
            crossing[(local, check, pin_name)].append(short)
        else:
            unexpected[(local, check, pin_name)].append(short)
            if pins and pins <= SCAN_PINS:
                scan += 1

    def figure(key, shorts):
        name, check, pin = key
        return f"{name} {len(shorts)} {check} at {pin}, up to {max(shorts):.1f} ps short"

    count = sum(len(shorts) for shorts in expected.values())
    entry_count = sum(len(shorts) for shorts in crossing.values())
    others = len(violations) - count - entry_count
    summary = (f"{len(violations)} violations, {count} expected at {len({key[0] for key in expected})} first stages, "
               f"{entry_count} at {len({key[0] for key in crossing})} asynchronous scan entries, "
               f"{others} other ({scan} at scan data)")
    lines = [("timing checks", summary, "FAIL" if others else "PASS")]
    lines += [("expected violations", figure(key, expected[key]), "PASS") for key in sorted(expected)]
    lines += [("asynchronous scan entries", figure(key, crossing[key]), "PASS") for key in sorted(crossing)]
    lines += [("unexpected violations", figure(key, unexpected[key]), "FAIL") for key in sorted(unexpected)]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations", help="instance, check, limit and shortfall in ps and time in ns, a line each")
    parser.add_argument("first_stages", help="first stages of the design and the pin of their asynchronous input")
    parser.add_argument("--scan-entries", required=True, help="scan flops fed from an asynchronous tree")
    parser.add_argument("--design", required=True, help="scope of the design in the simulation")
    parser.add_argument("--netlists", nargs=4, required=True, metavar=("TOP", "TOP_NETLIST", "PARTITION", "NETLIST"))
    parser.add_argument("scopes", nargs="+", metavar="SCOPE=SDF")
    args = parser.parse_args()

    try:
        stages = read_first_stages(args.first_stages)
        entries = read_scan_entries(args.scan_entries)
        violations = read_violations(args.violations)
        top, top_netlist, partition, partition_netlist = args.netlists
        instances = design_instances(top_netlist, top, partition_netlist, partition)
    except (InputError, OSError) as error:
        print(f"timing_checks.py: {error}", file=sys.stderr)
        return 2

    # The lists against the netlists
    found = [name for name in instances if fnmatch.fnmatchcase(name, FIRST_STAGE_PATTERN)]
    names = {register(name) for name in found}
    missing = sorted(set(stages) - names)
    unlisted = sorted(names - set(stages))
    figure = f"{len(stages)} listed, {len(found)} in the netlists"
    if missing:
        figure += f", {len(missing)} listed not found, first {missing[0]}"
    if unlisted:
        figure += f", {len(unlisted)} not listed, first {unlisted[0]}"
    lines = [("first stages", figure, "FAIL" if missing or unlisted or len(found) != len(names) else "PASS")]

    absent = sorted(entries - set(instances))
    figure = f"{len(entries)} listed, {len(entries) - len(absent)} in the netlists"
    if absent:
        figure += f", first missing {absent[0]}"
    lines.append(("scan entries", figure, "FAIL" if absent else "PASS"))

    files = {}
    scopes = []
    for pair in args.scopes:
        scope, path = pair.split("=", 1)
        if path not in files:
            files[path] = sdf_limits(path)
        scopes.append((scope + ".", files[path]))
    scopes.sort(key=lambda entry: -len(entry[0]))
    lines += judge(violations, stages, entries, args.design, scopes)

    for line in lines:
        print("\t".join(line))
    return 1 if any(verdict == "FAIL" for _, _, verdict in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
