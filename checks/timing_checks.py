#!/usr/bin/env python3
# ===========================================================================
# timing_checks.py : timing-check violations judged by instance
# ===========================================================================

import argparse
import bisect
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
# First stages of the synchronizer wrappers, as checks/first_stages.py finds them
FIRST_STAGE_PATTERNS = ("*.meta$*", "*.sync_meta$*")

# Checks that a scan flop fed from an asynchronous tree may fail. The cell
# model checks SCD against CLK even while SCE is low, and a lockup latch
# passes functional data of the other clock on to SCD in mode full.
ENTRY_PIN = "SCD"
ENTRY_CHECKS = {"setup", "hold"}

# The SDF and the violation list both give limits to 0.1 ps, so a pin is
# matched to a limit within half of that. Setup at D and at SCD of one flop
# differ by 0.1 ps at the fast corner.
LIMIT_MATCH_PS = 0.05

# Pins whose changes the simulation records at every listed flop. Where the
# limit of a violation fits more than one pin, the pin that changed within
# the check's window before or after the clock edge takes it. The times are
# counted in steps of 0.1 ps, the resolution of the simulation.
DATA_PINS = ("D", "SCD", "SCE", "RESET_B")
BEFORE_CLOCK = {"setup", "recovery"}
AFTER_CLOCK = {"hold", "removal"}
STEPS_PER_PS = 10
STEPS_PER_NS = 10000

CHECK = re.compile(r"\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD) (?:\((?:posedge|negedge) )?(\w+)")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(")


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
    """Cell type, name and pins of every instance, by module."""
    modules = defaultdict(list)
    module = None
    pins = None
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
            pins = []
            modules[module].append((match.group(1), match.group(2).lstrip("\\"), pins))
            line = line[match.end() - 1:]
        if pins is not None:
            pins += PIN.findall(line)
            if line.rstrip().endswith(";"):
                pins = None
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


def read_pin_changes(pin_list, record):
    """Times of every change of each probed pin in steps, by instance and pin."""
    pins = {}
    for number, line in enumerate(open(pin_list), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or not words[0].isdigit():
            raise InputError(f"line {number} of {pin_list} not understood")
        pins[words[0]] = (words[1], words[2])
    try:
        lines = open(record).read().splitlines()
    except FileNotFoundError:
        raise InputError(f"no pin changes {record} from the simulation") from None
    if not lines or lines[-1].split()[:1] != ["end"]:
        raise InputError(f"{record} is cut short")

    changes = {pin: [] for pin in pins.values()}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            changes[pins[words[0]]].append(round(float(words[1]) * STEPS_PER_NS))
        except (IndexError, KeyError, ValueError):
            raise InputError(f"line {number} of {record} not understood") from None
    for times in changes.values():
        times.sort()
    return changes


def register(name):
    """Register of a flop as the RTL names it, without the cell's suffix."""
    return name.split("$")[0]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def design_cells(top_netlist, top, partition_netlist, partition):
    """Pins and simulation path of every cell of the top and of each partition instance."""
    top_instances = netlist_instances(top_netlist)[top]
    partition_instances = netlist_instances(partition_netlist)[partition]
    if not top_instances or not partition_instances:
        raise InputError(f"no module {top} in {top_netlist} or {partition} in {partition_netlist}")
    cells = {}
    for cell_type, name, pins in top_instances:
        if cell_type != partition:
            cells[name] = (pins, escaped(name))
            continue
        for _, inner, inner_pins in partition_instances:
            cells[f"{name}.{inner}"] = (inner_pins, f"{escaped(name)}.{escaped(inner)}")
    return cells


def probed_pins(cells, stages, entries):
    """Data pins of the listed first stages and scan entries, as (instance, pin, path)."""
    listed = sorted(name for name in cells if name in entries or register(name) in stages)
    return [(name, pin, f"{cells[name][1]}.{pin}") for name in listed for pin in DATA_PINS if pin in cells[name][0]]


def window(check, limit, short, time):
    """First and last step at which a pin change falls inside the check."""
    limit = round(limit * STEPS_PER_PS)
    margin = limit - round(short * STEPS_PER_PS)
    step = round(time * STEPS_PER_NS)

    # A violation is timed at the second event of the model's check, which
    # is the data pin in $setuphold and the clock in $recrem
    if check == "setup":
        clock = step + margin
    elif check == "hold":
        clock = step - margin
    else:
        clock = step
    if check in BEFORE_CLOCK:
        return clock - limit, clock
    return clock, clock + limit


def changed_pins(pins, changes, local, check, limit, short, time):
    """Pins of the set that changed inside the check, or None without a record of each."""
    if check not in BEFORE_CLOCK | AFTER_CLOCK or any((local, pin) not in changes for pin in pins):
        return None
    first, last = window(check, limit, short, time)
    changed = set()
    for pin in pins:
        times = changes[(local, pin)]
        if bisect.bisect_right(times, last) > bisect.bisect_left(times, first):
            changed.add(pin)
    return changed


def judge(violations, stages, entries, design, scopes, changes):
    """Report lines of item, figure and verdict."""
    expected = defaultdict(list)
    crossing = defaultdict(list)
    unexpected = defaultdict(list)
    scan = 0
    ambiguous = 0
    decided = 0
    for instance, check, limit, short, time in violations:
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

        # Ambiguous limits
        if len(pins) > 1:
            ambiguous += 1
            changed = changed_pins(pins, changes, local, check, limit, short, time)
            if changed is not None and len(changed) == 1:
                decided += 1
                pin_name = f"{''.join(changed)} (of {pin_name}, by change)"
                pins = changed
            elif changed is not None:
                pin_name += f" ({' and '.join(sorted(changed)) or 'none'} changed)"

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
               f"{others} other ({scan} at scan data), {decided} of {ambiguous} at ambiguous pins decided by change")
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
    parser.add_argument("--pin-changes", nargs=2, required=True, metavar=("PINS", "RECORD"),
                        help="probed pins, and the times at which each changed in the simulation")
    parser.add_argument("scopes", nargs="+", metavar="SCOPE=SDF")
    args = parser.parse_args()

    try:
        stages = read_first_stages(args.first_stages)
        entries = read_scan_entries(args.scan_entries)
        violations = read_violations(args.violations)
        top, top_netlist, partition, partition_netlist = args.netlists
        instances = design_cells(top_netlist, top, partition_netlist, partition)
        changes = read_pin_changes(*args.pin_changes)
    except (InputError, OSError) as error:
        print(f"timing_checks.py: {error}", file=sys.stderr)
        return 2

    # The lists against the netlists
    # Flops only: the layout names the tie cell of a stage's constant input
    # after the stage
    found = [name for name in instances
             if any(fnmatch.fnmatchcase(name, pattern) for pattern in FIRST_STAGE_PATTERNS)
             and "CLK" in instances[name][0]]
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

    # Every data pin of the listed flops must be in the record
    wanted = {(name, pin) for name, pin, _ in probed_pins(instances, stages, entries)}
    unrecorded = sorted(wanted - set(changes))
    figure = (f"{len(changes)} pins of {len({name for name, _ in changes})} flops, "
              f"{sum(len(times) for times in changes.values())} changes")
    if unrecorded:
        figure += f", {len(unrecorded)} listed pins not recorded, first {'/'.join(unrecorded[0])}"
    lines.append(("pin changes", figure, "FAIL" if unrecorded else "PASS"))

    files = {}
    scopes = []
    for pair in args.scopes:
        scope, path = pair.split("=", 1)
        if path not in files:
            files[path] = sdf_limits(path)
        scopes.append((scope + ".", files[path]))
    scopes.sort(key=lambda entry: -len(entry[0]))
    lines += judge(violations, stages, entries, args.design, scopes, changes)

    for line in lines:
        print("\t".join(line))
    return 1 if any(verdict == "FAIL" for _, _, verdict in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
