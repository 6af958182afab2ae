#!/usr/bin/env python3
# ===========================================================================
# views_check.py : chip wrapper, its constraints and the view comparison
# ===========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

ITEM = "{:<44} {:<58} {}"

# Sign-off's tolerance for a rebuilt Liberty figure
REBUILT_SHARE    = 0.01
REBUILT_FLOOR_NS = 0.0005


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------

PORT = re.compile(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);\s*$")


def block_ports(netlist):
    ports = []
    for line in read_text(netlist).split("\n"):
        match = PORT.match(line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif re.match(r"\s*(wire|assign|endmodule)\b", line):
            break
    if not ports:
        raise Unreadable(f"{os.path.basename(netlist)}: no port declarations before the first wire")
    return ports


def write_wrapper(netlist, wrapper):
    ports = block_ports(netlist)
    lines = ["module chip (" + ", ".join(name for _, _, name in ports) + ");"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("  daq_top u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(wrapper, "w") as out:
        out.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Chip-side constraints
# ---------------------------------------------------------------------------

# The hand-off constraints of a mode, less what names the block's inside.
# An input's delay counts in the block from a register's clock pin, which
# the wrapper lacks, so each takes the arrival that the routed block gives
# its port. An output's budget is kept against the clock's own edge.
def write_chip_sdc(handoff_sdc, reference, chip_sdc):
    commands = read_text(handoff_sdc).replace("\\\n", " ").split("\n")
    kept = []
    for command in commands:
        command = command.strip()
        if not command or command.startswith("#") or command.startswith("current_design"):
            continue
        if command.startswith("set_input_delay"):
            continue
        if command.startswith("set_output_delay"):
            command = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]\s*", "", command)
        if re.search(r"\[get_(pins|cells|nets)\b", command):
            continue
        if not re.match(r"(create_clock|set_\w+|group_path)\b", command):
            raise Unreadable(f"{os.path.basename(handoff_sdc)}: unexpected command {command[:40]}")
        kept.append(command)

    delays = [record for record in read_records(reference) if record[0] == "delay"]
    for _, port, clock, side, arrival in delays:
        if clock == "-":
            continue
        kept.append(f"set_input_delay {float(arrival):.6f} -clock [get_clocks {{{clock}}}] "
                    f"-{side} -add_delay [get_ports {{{port}}}]")
    with open(chip_sdc, "w") as out:
        out.write("\n".join(kept) + "\n")


# ---------------------------------------------------------------------------
# Figure files
# ---------------------------------------------------------------------------

FIELDS = {"figure": 8, "delay": 5, "clock": 4, "outline": 4, "pin": 9, "obs": 6,
          "libpin": 3, "strap": 7, "join": 5, "layer": 3, "end": (1, 2)}


def read_text(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        raise Unreadable(f"{os.path.basename(path)}: {error.strerror.lower()}")


def read_records(path):
    name = os.path.basename(path)
    lines = read_text(path).split("\n")
    records = []
    ended = False
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        expected = FIELDS.get(fields[0])
        counts = expected if isinstance(expected, tuple) else (expected,)
        if expected is None or len(fields) not in counts:
            raise Unreadable(f"{name}:{number}: unparsed line {line[:40]}")
        if fields[0] == "end":
            ended = True
            continue
        records.append(fields)
    if not ended:
        raise Unreadable(f"{name} ends early, its session stopped")
    return records


def read_figures(path):
    figures = {}
    clocks = {}
    for record in read_records(path):
        if record[0] == "figure":
            kind, port, clock = record[1:4]
            try:
                value, slack, bounded, edge = float(record[4]), float(record[5]), record[6] == "1", float(record[7])
            except ValueError:
                raise Unreadable(f"{os.path.basename(path)}: unparsed figure of {port}")
            figures[(kind, port, clock)] = (value, slack, bounded, edge)
        elif record[0] == "clock":
            clocks[record[1]] = float(record[3])
    return figures, clocks


# ---------------------------------------------------------------------------
# Comparison of one corner and mode
# ---------------------------------------------------------------------------

# Interpolation in the model's tables and rounding, as sign-off allows for a
# rebuilt model, on the size of the arc, and the delay of the chip-side
# driver at the clock pin. The model holds the clock port's routed wire as a
# lumped pin capacitance, and the driver's delay into the routed wire lies
# between none and its delay into that lump.
def tolerance(value, edge, driver):
    return max(REBUILT_FLOOR_NS, REBUILT_SHARE * abs(value - edge)) + driver


def compare_mode(reference, model, clocks):
    by_port = defaultdict(lambda: ({}, {}))
    for side, figures in enumerate((reference, model)):
        for (kind, port, clock), figure in figures.items():
            by_port[(kind, port)][side][clock] = figure

    result = {"missing": [], "extra": [], "compared": [], "bounded": 0}
    for (kind, port), (layout, views) in sorted(by_port.items()):
        if not layout or not views:
            result["missing" if layout else "extra"].append(f"{kind} {port}")
            continue
        if any(figure[2] for figure in list(layout.values()) + list(views.values())):
            result["bounded"] += 1
            continue
        for clock in sorted(set(layout) | set(views)):
            if clock not in views:
                result["missing"].append(f"{kind} {port} at {clock}")
                continue
            if clock not in layout:
                result["extra"].append(f"{kind} {port} at {clock}")
                continue
            value, slack, _, edge = layout[clock]
            difference = views[clock][0] - value
            allowed = tolerance(value, edge, clocks.get(clock, 0.0))
            # Slack the model gives against the same budget
            model_slack = slack + (difference if kind in ("setup", "early") else -difference)
            result["compared"].append((kind, port, clock, value, views[clock][0], difference, allowed,
                                       slack, model_slack))
    return result


def summary_line(corner, mode, result):
    worst = {}
    for kind, _, _, _, _, _, _, slack, model_slack in result["compared"]:
        if kind not in worst or slack < worst[kind][0]:
            worst[kind] = (slack, model_slack)
    if result["compared"]:
        largest = max(result["compared"], key=lambda entry: abs(entry[5]) / entry[6])
        share = f"{abs(largest[5]) * 1000:6.1f} {abs(largest[5]) / largest[6] * 100:4.0f}%"
    else:
        share = f"{'-':>6} {'-':>5}"
    cells = []
    for kind in ("setup", "hold", "late", "early"):
        if kind in worst:
            cells.append(f"{worst[kind][0]:7.3f} {worst[kind][1]:7.3f}")
        else:
            cells.append(f"{'-':>7} {'-':>7}")
    return (f"{corner:<6} {mode:<6} {len(result['compared']):>8} {result['bounded']:>7}  "
            + "  ".join(cells) + f"  {share}")


def write_details(path, corner, mode, result):
    with open(path, "w") as out:
        out.write(f"{'kind':<6} {'port':<20} {'clock':<9} {'layout_ns':>10} {'model_ns':>10} "
                  f"{'diff_ps':>8} {'allowed_ps':>10}  {corner} {mode}\n")
        for kind, port, clock, value, model, difference, allowed, _, _ in result["compared"]:
            flag = "" if abs(difference) <= allowed else "  beyond"
            out.write(f"{kind:<6} {port:<20} {clock:<9} {value:10.4f} {model:10.4f} "
                      f"{difference * 1000:8.1f} {allowed * 1000:10.1f}{flag}\n")
        for name in result["missing"]:
            out.write(f"missing in the model: {name}\n")
        for name in result["extra"]:
            out.write(f"only in the model: {name}\n")


# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

def shapes_by_pin(records, kind):
    pins = defaultdict(set)
    uses = {}
    for record in records:
        if record[0] == kind:
            name, use, direction, layer = record[1:5]
            pins[name].add((layer, *map(int, record[5:9])))
            uses[name] = (use, direction)
    return pins, uses


def contains(outer, inner):
    return (outer[0] == inner[0] and outer[1] <= inner[1] and outer[2] <= inner[2]
            and outer[3] >= inner[3] and outer[4] >= inner[4])


def abstract_items(layout_path, abstract_path, supply_layer, item):
    try:
        layout = read_records(layout_path)
        abstract = read_records(abstract_path)
    except Unreadable as error:
        for name in ("abstract outline", "abstract signal pins", "abstract supply pins",
                     "abstract obstructions", "abstract and model pins", "supply joined from above"):
            item(name, f"not evaluated: {error}"[:58], "FAIL")
        return

    outline = next((tuple(map(int, r[1:4])) for r in layout if r[0] == "outline"), (0, 0, 1))
    size = next((tuple(map(int, r[1:4])) for r in abstract if r[0] == "outline"), (0, 0, 1))
    item("abstract outline", f"{size[0] / size[2]:.2f} x {size[1] / size[2]:.2f} um, routed "
         f"{outline[0] / outline[2]:.2f} x {outline[1] / outline[2]:.2f}",
         "PASS" if size == outline and size[0] > 0 else "FAIL")
    size = size[:2]

    routed, routed_use = shapes_by_pin(layout, "pin")
    written, written_use = shapes_by_pin(abstract, "pin")
    signals = sorted(name for name, (use, _) in routed_use.items() if use == "SIGNAL")
    written_signals = sorted(name for name, (use, _) in written_use.items() if use == "SIGNAL")
    wrong = [name for name in signals if routed[name] != written.get(name)]
    wrong += [name for name in written_signals if name not in routed_use]
    layers = sorted({shape[0] for name in signals for shape in routed[name]})
    figure = f"{len(signals)} pins on {', '.join(layers)}"
    if wrong:
        figure = f"{len(wrong)} differ: {' '.join(wrong[:3])}"
    item("abstract signal pins", figure, "FAIL" if wrong else "PASS")

    straps = defaultdict(list)
    for record in layout:
        if record[0] == "strap":
            straps[record[1]].append((record[2], *map(int, record[3:7])))
    uncovered = []
    off_layer = []
    counts = []
    for net in ("VDD", "VSS"):
        pin_shapes = written.get(net, set())
        off_layer += [net for shape in pin_shapes if shape[0] != supply_layer][:1]
        missed = [strap for strap in straps[net] if not any(contains(shape, strap) for shape in pin_shapes)]
        uncovered += [net] * len(missed)
        counts.append(f"{net} {len(pin_shapes)}")
    bad = not straps["VDD"] or not straps["VSS"] or uncovered or off_layer
    figure = f"{', '.join(counts)} shapes on {supply_layer}, every strap covered"
    if uncovered:
        figure = f"{len(uncovered)} of {len(straps['VDD']) + len(straps['VSS'])} straps not covered by a pin"
    elif off_layer:
        figure = f"pin shapes of {' '.join(off_layer)} off {supply_layer}"
    item("abstract supply pins", figure, "FAIL" if bad else "PASS")

    order = sorted(((int(r[2]), r[1]) for r in layout if r[0] == "layer"))
    names = [name for _, name in order]
    below = names[:names.index(supply_layer) + 1] if supply_layer in names else []
    obstructed = {r[1] for r in abstract if r[0] == "obs" and tuple(map(int, r[2:6])) == (0, 0, *size)}
    any_obs = {r[1] for r in abstract if r[0] == "obs"}
    missing = [name for name in below if name not in obstructed]
    above = sorted(any_obs - set(below))
    figure = f"whole outline on {below[0]} to {below[-1]}, none above" if below else "no layer order"
    if missing or above:
        figure = f"open: {' '.join(missing[:3])}; above: {' '.join(above[:3])}"
    item("abstract obstructions", figure, "FAIL" if not below or missing or above else "PASS")

    library = {r[1]: r[2] for r in abstract if r[0] == "libpin"}
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
    differ = [name for name in written_signals
              if library.get(name) != directions.get(written_use[name][1], "?")]
    differ += [name for name in library if name not in written_use]
    figure = f"{len(library)} model pins, names and directions agree"
    if differ:
        figure = f"{len(differ)} differ: {' '.join(differ[:3])}"
    item("abstract and model pins", figure, "FAIL" if differ or not library else "PASS")

    joins = {r[1]: tuple(map(int, r[2:5])) for r in abstract if r[0] == "join"}
    parts = []
    bad = len(joins) != 2
    for net, (shapes, joined, vias) in sorted(joins.items()):
        parts.append(f"{net} {joined}/{shapes} straps {vias} vias")
        bad = bad or shapes == 0 or joined != shapes
    item("supply joined from above", "; ".join(parts) or "no grid", "FAIL" if bad else "PASS")


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

TABLE_HEAD = [
    f"{'':<13} {'':>8} {'':>7}  {'input setup':^15}  {'input hold':^15}  {'output setup':^15}  "
    f"{'output hold':^15}  {'largest':>12}",
    f"{'corner mode':<13} {'compared':>8} {'bounded':>7}  " + "  ".join([f"{'layout':>7} {'model':>7}"] * 4)
    + f"  {'diff_ps':>6} {'share':>5}",
]


def compare(args):
    report = open(args.report, "w")
    failures = 0

    def item(name, figure, status):
        nonlocal failures
        line = ITEM.format(name, figure, status)
        print(line)
        report.write(line + "\n")
        failures += status == "FAIL"

    if args.layout:
        abstract_items(args.layout, args.abstract, args.supply_layer, item)

    # Any warning while the views are read fails, a line that the readers
    # skip among them
    complaints = []
    for corner in args.corners.split():
        for mode in args.modes.split():
            log = f"chip_{corner}_{mode}.log"
            try:
                lines = read_text(f"{args.dir}/{log}").split("\n")
            except Unreadable as error:
                complaints.append(str(error))
                continue
            if "views read" not in lines:
                complaints.append(f"{log}: views not read")
                continue
            complaints += [f"{log}: {line}" for line in lines[:lines.index("views read")]
                           if line.startswith(("[WARNING", "[ERROR"))]
    sessions = len(args.corners.split()) * len(args.modes.split())
    item("views read", complaints[0][:58] if complaints else f"{sessions} sessions, no warning",
         "FAIL" if complaints else "PASS")

    table = []
    for corner in args.corners.split():
        for mode in args.modes.split():
            try:
                reference, _ = read_figures(f"{args.dir}/reference_{corner}_{mode}.txt")
                model, clocks = read_figures(f"{args.dir}/chip_{corner}_{mode}.txt")
            except Unreadable as error:
                for name in ("arcs", "figures"):
                    item(f"{name} {mode} {corner}", f"not evaluated: {error}"[:58], "FAIL")
                table.append(f"{corner:<6} {mode:<6} not evaluated")
                continue

            result = compare_mode(reference, model, clocks)
            write_details(f"{args.dir}/figures_{corner}_{mode}.rpt", corner, mode, result)
            absent = result["missing"] + result["extra"]
            figure = f"{len(result['compared']) + result['bounded']} port figures in both"
            if absent:
                figure = f"{len(absent)} without a match: {absent[0]}"
            ports = {entry[1] for entry in result["compared"]}
            item(f"arcs {mode} {corner}", figure, "FAIL" if absent or not ports else "PASS")

            beyond = [entry for entry in result["compared"] if abs(entry[5]) > entry[6]]
            if result["compared"]:
                largest = max(result["compared"], key=lambda entry: abs(entry[5]) / entry[6])
                figure = (f"largest {largest[5] * 1000:+.1f} ps of {largest[6] * 1000:.1f} allowed, "
                          f"{largest[0]} {largest[1]}")
            else:
                figure = "nothing compared"
            if beyond:
                figure = f"{len(beyond)} beyond, first {beyond[0][0]} {beyond[0][1]} {beyond[0][5] * 1000:+.1f} ps"
            item(f"figures {mode} {corner}", figure[:58], "FAIL" if beyond or not result["compared"] else "PASS")
            table.append(summary_line(corner, mode, result))

    lines = ["", "Worst slack of the ports against the hand-off constraints, in ns, timed on"
             " the routed layout and through the views", ""] + TABLE_HEAD + table
    for line in lines:
        print(line)
        report.write(line + "\n")
    report.close()
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("wrapper")

    sdc = commands.add_parser("sdc")
    sdc.add_argument("handoff_sdc")
    sdc.add_argument("reference")
    sdc.add_argument("chip_sdc")

    check = commands.add_parser("compare")
    check.add_argument("dir")
    check.add_argument("corners")
    check.add_argument("modes")
    check.add_argument("--report", required=True)
    check.add_argument("--layout")
    check.add_argument("--abstract")
    check.add_argument("--supply-layer", default="TopMetal1")

    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.netlist, args.wrapper)
        elif args.command == "sdc":
            write_chip_sdc(args.handoff_sdc, args.reference, args.chip_sdc)
        else:
            sys.exit(compare(args))
    except Unreadable as error:
        sys.exit(f"views_check.py: {error}")


if __name__ == "__main__":
    main()
