#!/usr/bin/env python3
# ===========================================================================
# delivered_clocks.py : partition clock spreads from the top's arrivals
# ===========================================================================
"""Usage: delivered_clocks.py write OUTPUT RUN ARRIVALS...
          delivered_clocks.py budget OUTPUT RUN ARRIVALS...
          delivered_clocks.py check CONSTRAINTS ARRIVALS...

Reads the rows that flow/delivered_clocks.tcl writes for each mode and
corner of the routed top. Hold takes the fast corner and setup the slow
one, the worst over the four instances, for each transfer of the
partition. 'write' gives the partition's sign-off constraints as measured,
'budget' the layout's budgets with allowances, and 'check' fails where the
routed top delivers more spread than a constraint file allows."""

import math
import re
import sys

# Clock pairs of the partition with timed transfers, launch first
TRANSFERS = [("clk_word", "clk_core"), ("clk_core", "clk_word"),
             ("clk_tx", "clk_word"), ("clk_tx", "clk_core")]
MODES = ("full", "half")
HOLD_CORNER = "fast"
SETUP_CORNER = "slow"

# The figures move from one routed top to the next, since the top's
# placement and its alignment stages follow the partition's views. The
# layout's budgets carry these allowances over what a top delivered, the
# largest rises between the first two routed tops of run R18 (0.016 ns on
# hold and 0.104 ns on setup), and never fall below what they held.
HOLD_ALLOWANCE = 0.02
SETUP_ALLOWANCE = 0.11


def read_spreads(paths):
    spreads = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "arrival" and len(fields) == 10:
                    continue
                if fields[0] == "fall" and len(fields) == 8:
                    _, mode, corner, instance, launch, capture, late, early = fields
                    if mode == "shift":
                        continue
                    key = ("fall", corner, mode)
                    worst = spreads.get(key, (float("-inf"), float("inf")))
                    spreads[key] = (max(worst[0], float(late)), min(worst[1], float(early)))
                    continue
                if fields[0] != "spread" or len(fields) != 10:
                    sys.exit(f"{path}: unparsed line: {line.rstrip()}")
                _, mode, corner, instance, launch, capture, hold, setup, _, _ = fields
                if mode == "shift":
                    if capture == "clk_ring":
                        key = ("ring", corner)
                        spreads[key] = max(spreads.get(key, float("-inf")), float(hold))
                    continue
                key = (mode, corner, launch, capture)
                worst = spreads.get(key, (float("-inf"), float("-inf"), "", ""))
                hold_value, setup_value = float(hold), float(setup)
                spreads[key] = (max(worst[0], hold_value), max(worst[1], setup_value),
                                instance if hold_value >= worst[0] else worst[2],
                                instance if setup_value >= worst[1] else worst[3])
    return spreads


def figures(spreads):
    rows = []
    for mode in MODES:
        for launch, capture in TRANSFERS:
            hold_key = (mode, HOLD_CORNER, launch, capture)
            setup_key = (mode, SETUP_CORNER, launch, capture)
            for key in (hold_key, setup_key):
                if key not in spreads:
                    sys.exit(f"no arrivals for {' '.join(key)}")
            hold = max(0.0, spreads[hold_key][0])
            setup = max(0.0, spreads[setup_key][1])
            rows.append((mode, launch, capture, hold, setup, spreads[hold_key][2], spreads[setup_key][3]))
    return rows


def ring_figure(spreads):
    if ("ring", HOLD_CORNER) not in spreads:
        sys.exit(f"no scan-shift arrivals at the {HOLD_CORNER} corner")
    return spreads[("ring", HOLD_CORNER)]


# The latest fall counts at full rate, whose periods bind the latches'
# setup, and the earliest in either mode
def fall_figures(spreads):
    for corner in (SETUP_CORNER, HOLD_CORNER):
        for mode in MODES:
            if ("fall", corner, mode) not in spreads:
                sys.exit(f"no falling-edge arrivals in mode {mode} at the {corner} corner")
    return (spreads[("fall", SETUP_CORNER, "full")][0],
            min(spreads[("fall", HOLD_CORNER, mode)][1] for mode in MODES))


def read_figures(constraints):
    allowed = {}
    with open(constraints) as handle:
        text = handle.read()
    body = re.search(r"set (?:delivered|budget)_spread \{(.*?)\}", text, re.S)
    if not body:
        sys.exit(f"{constraints}: no delivered_spread")
    for line in body.group(1).strip().splitlines():
        mode, launch, capture, hold, setup = line.split()
        allowed[(mode, launch, capture)] = (float(hold), float(setup))
    fall = re.search(r"set (?:delivered|budget)_fall \{(\S+) (\S+)\}", text)
    if fall:
        allowed["fall"] = (float(fall.group(1)), float(fall.group(2)))
    ring = re.search(r"set (?:delivered|budget)_ring_lag (\S+)", text)
    if ring:
        allowed["ring"] = float(ring.group(1))
    return allowed


def ceil_ps(value):
    return math.ceil(value * 1000 - 1e-6) / 1000


def floor_ps(value):
    return math.floor(value * 1000 + 1e-6) / 1000


def write(output, run, spreads, budget):
    before = {}
    if budget:
        try:
            before = read_figures(output)
        except (OSError, SystemExit):
            before = {}
    name = "budget" if budget else "delivered"
    hold_allowance = HOLD_ALLOWANCE if budget else 0.0
    setup_allowance = SETUP_ALLOWANCE if budget else 0.0
    title = "budgets of the partition's clocks for its layout" if budget else "spread of the top's clocks at the pins"
    target = "clock-budgets" if budget else "delivered-clocks"
    if output.endswith("transfer_spreads.tcl"):
        title = "spreads for the partition's transfer trim"
        target = "transfer-spreads"
    lines = [
        "# " + "=" * 75,
        f"# {output.split('/')[-1]} : {title}",
        "# " + "=" * 75,
        "",
        "# Generated by flow/delivered_clocks.py from the routed daq_top of",
        f"# {run} ('make {target}'). Hold figures are from the fast",
        "# corner, setup figures from the slow one, each the worst of the four",
        "# instances rounded up to the picosecond" + (
            f", with allowances of {HOLD_ALLOWANCE:.3f} ns" if budget else "."),
        *([f"# on hold and {SETUP_ALLOWANCE:.3f} ns on setup. No budget falls below the",
           "# one that the file held before."] if budget else []),
        f"set {name}_spread {{",
    ]
    for mode, launch, capture, hold, setup, hold_instance, setup_instance in figures(spreads):
        floor = before.get((mode, launch, capture), (0.0, 0.0))
        lines.append(f"    {mode:5} {launch:9} {capture:9} {max(floor[0], ceil_ps(hold + hold_allowance)):6.3f} "
                     f"{max(floor[1], ceil_ps(setup + setup_allowance)):6.3f}")
    lines.append("}")
    late, early = fall_figures(spreads)
    fall_floor = before.get("fall", (0.0, 0.0))
    lines += [
        "",
        "# Falling edges of the functional clocks against another clock's rising",
        "# edge, the latest in mode full at the slow corner and the earliest at",
        "# the fast one",
        f"set {name}_fall {{{max(fall_floor[0], ceil_ps(late + setup_allowance)):.3f} "
        f"{min(fall_floor[1], floor_ps(early - hold_allowance)):.3f}}}",
        "",
        "# Lag of the test clock at the ring pin in scan shift at the fast corner,",
        "# against the earliest of the other pins",
        f"set {name}_ring_lag {max(before.get('ring', 0.0), ceil_ps(ring_figure(spreads) + hold_allowance)):.3f}",
    ]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for row in figures(spreads):
        print("{:5} {:9} {:9} hold {:6.3f} ({})  setup {:6.3f} ({})".format(
            row[0], row[1], row[2], row[3], row[5], row[4], row[6]))
    print(f"fall late {late:6.3f}  early {early:6.3f}  ring lag {ring_figure(spreads):6.3f}")


def check(constraints, spreads):
    allowed = read_figures(constraints)
    failures = 0
    late, early = fall_figures(spreads)
    if "fall" not in allowed:
        print("falling edges: not in the constraints  FAIL")
        failures += 1
    else:
        for side, measured, given, status in (
                ("late ", late, allowed["fall"][0], ceil_ps(late) <= allowed["fall"][0] + 1e-9),
                ("early", early, allowed["fall"][1], floor_ps(early) >= allowed["fall"][1] - 1e-9)):
            failures += not status
            print(f"fall  {side} measured {measured:6.3f} ns allowed {given:6.3f} ns  {'PASS' if status else 'FAIL'}")
    lag = ring_figure(spreads)
    if "ring" not in allowed:
        print("ring lag: not in the constraints  FAIL")
        failures += 1
    else:
        status = ceil_ps(lag) <= allowed["ring"] + 1e-9
        failures += not status
        print(f"ring  shift measured {lag:6.3f} ns allowed {allowed['ring']:6.3f} ns  {'PASS' if status else 'FAIL'}")
    for mode, launch, capture, hold, setup, hold_instance, setup_instance in figures(spreads):
        limit = allowed.get((mode, launch, capture))
        if limit is None:
            print(f"{mode} {launch} -> {capture}: not in the constraints  FAIL")
            failures += 1
            continue
        for side, measured, given, instance in (("hold", hold, limit[0], hold_instance),
                                                ("setup", setup, limit[1], setup_instance)):
            status = "PASS" if ceil_ps(max(0.0, measured)) <= given + 1e-9 else "FAIL"
            failures += status == "FAIL"
            print(f"{side:5} {mode:5} {launch:9} -> {capture:9} measured {measured:6.3f} ns ({instance}) "
                  f"allowed {given:6.3f} ns  {status}")
    sys.exit(1 if failures else 0)


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("write", "budget", "check"):
        sys.exit(__doc__)
    if sys.argv[1] in ("write", "budget"):
        write(sys.argv[2], sys.argv[3], read_spreads(sys.argv[4:]), sys.argv[1] == "budget")
    else:
        check(sys.argv[2], read_spreads(sys.argv[3:]))


if __name__ == "__main__":
    main()
