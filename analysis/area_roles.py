#!/usr/bin/env python3
# ===========================================================================
# area_roles.py : cell area of a routed level by role
# ===========================================================================

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ParseError, read_lef, read_liberty, read_verilog
from enable_banks import SUFFIX, Design

ROLES = ["logic", "flops", "enable muxes", "scan muxes", "scan lockup", "clock tree", "hold repair",
         "timing buffers", "reset tree", "port buffers", "tie cells", "antenna diodes", "fill"]

# Names that the repair, tree and scan steps give to their cells
NAMED = [
    ("hold repair", r"(transfer_)?hold\d+"),
    ("port buffers", r"(input|output|port_buffer)\d+"),
    ("scan lockup", r"scan_lockup_\d+_\d+(_delay)?"),
    ("clock tree", r"clkbuf_.*|clk_\w+_delay\d+|\w+_root\d+(_trunk\d+_[a-z])?|\w+_trunk\d+_[a-z]|\w*_delay\d+"),
    ("reset tree", r"_\d+__reset_\d+_\d+|_\d+__reset_input_\d+|eco\d+_RESET_B_leaf_\d+"),
    ("timing buffers", r"(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|macro_input|macro_output)\d+(_\d+)?"
                       r"|eco\d+_tap_\d+"),
]


def fail(message):
    print("area_roles: " + message, file=sys.stderr)
    sys.exit(1)


def read_components(path):
    components = []
    inside = False
    statement = ""
    expected = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not inside:
            if words[:1] == ["COMPONENTS"]:
                inside = True
                expected = int(words[1])
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        fields = statement.split()
        statement = ""
        if len(fields) < 4 or fields[0] != "-":
            fail("%s:%d: component not understood" % (path, number))
        components.append((fields[1].replace("\\", ""), fields[2]))
    if expected is None:
        fail("%s: no COMPONENTS section" % path)
    if len(components) != expected:
        fail("%s: %d components read, %d declared" % (path, len(components), expected))
    return components


def clock_tree(design, cells, macros, clock_ports):
    sinks = set()
    for instance in design.module.instances.values():
        cell = cells.get(instance.cell)
        if cell is not None:
            pins = cell.clock_pins
        elif instance.cell in macros:
            pins = [pin for pin in instance.pins if re.search(r"clk|CLK", pin)]
        else:
            pins = []
        for pin in pins:
            sinks.update(instance.pins.get(pin, []))

    def passes(instance):
        cell = cells.get(instance.cell)
        if cell is None:
            return None
        if instance.name in design.combinational:
            return cell.inputs
        if cell.clock_gate:
            return [pin for pin in cell.clock_pins] or ["CLK"]
        return None

    backward = set()
    stack = list(sinks)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if not source:
            continue
        pins = passes(source[0])
        if pins is None:
            continue
        backward.add(source[0].name)
        for pin in pins:
            stack.extend(source[0].pins.get(pin, []))

    forward = set()
    stack = [port for port in clock_ports]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            pins = passes(instance)
            if pins is None or pin not in pins:
                continue
            forward.add(instance.name)
            for output in cells[instance.cell].outputs:
                stack.extend(instance.pins.get(output, []))
    return backward & forward


def enable_muxes(design, cells):
    muxes = set()
    for instance in design.sequential.values():
        match = SUFFIX.match(instance.name)
        if not match or not match.group(2).startswith("DFFE") or "D" not in instance.pins:
            continue
        state = design.single(instance, "Q")
        reach = {state}
        frontier = [state]
        for _ in range(4):
            following = []
            for net in frontier:
                for load, pin in design.loads.get(net, []):
                    if load.name in design.combinational:
                        for output in cells[load.cell].outputs:
                            for bit in load.pins.get(output, []):
                                if bit not in reach:
                                    reach.add(bit)
                                    following.append(bit)
            frontier = following
        net = design.single(instance, "D")
        for _ in range(3):
            source = design.driver.get(net)
            if not source or source[0].name not in design.combinational or net not in reach:
                break
            loads = design.loads.get(net, [])
            if len(loads) != 1:
                break
            muxes.add(source[0].name)
            inputs = [bit for pin in cells[source[0].cell].inputs for bit in source[0].pins.get(pin, [])
                      if bit in reach]
            if len(inputs) != 1:
                break
            net = inputs[0]
    return muxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--signoff-report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        macros = read_lef(arguments.lef)
        modules = read_verilog(arguments.netlist)
    except (ParseError, OSError) as error:
        fail(str(error))
    if arguments.level not in modules:
        fail("%s holds no module %s" % (arguments.netlist, arguments.level))
    try:
        arguments.signoff_area = float(json.load(open(arguments.signoff_report))["figures"]["cell_area_um2"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("no cell_area_um2 in %s: %s" % (arguments.signoff_report, error))
    components = read_components(arguments.def_file)
    design = Design(arguments.netlist, modules[arguments.level], cells, macros)
    clock_ports = arguments.clocks.split(",")
    tree = clock_tree(design, cells, macros, clock_ports)
    muxes = enable_muxes(design, cells)

    area = defaultdict(float)
    count = defaultdict(int)
    delay_cells = defaultdict(int)
    macro_area = 0.0
    missing = 0
    for name, master in components:
        if master not in macros:
            fail("%s: master %s of %s is in no LEF" % (arguments.def_file, master, name))
        size = macros[master].area
        if macros[master].kind.startswith("BLOCK") or master not in cells and not master.startswith("sg13g2_"):
            macro_area += size
            continue
        role = None
        if re.match(r"sg13g2_(fill|decap)", master):
            role = "fill"
        elif master.startswith("sg13g2_antenna"):
            role = "antenna diodes"
        elif master.startswith("sg13g2_tie"):
            role = "tie cells"
        else:
            for label, pattern in NAMED:
                if re.fullmatch(pattern, name):
                    role = label
                    break
        if role is None and name in tree:
            role = "clock tree"
        if role is None:
            instance = design.module.instances.get(name)
            if instance is None:
                missing += 1
                role = "logic"
            elif instance.name in design.sequential and "Q" in instance.pins and not cells[master].clock_gate:
                twin = re.sub(r"^sg13g2_sdf", "sg13g2_df", master)
                if twin != master:
                    if twin not in macros:
                        fail("no plain twin %s for %s" % (twin, master))
                    area["scan muxes"] += size - macros[twin].area
                    count["scan muxes"] += 1
                    size = macros[twin].area
                role = "flops"
            elif name in muxes:
                role = "enable muxes"
            else:
                role = "logic"
        if master.startswith("sg13g2_dlygate"):
            delay_cells[role] += 1
        area[role] += size
        count[role] += 1
    if missing:
        fail("%d placed cells of %s are not in %s" % (missing, arguments.def_file, arguments.netlist))

    total = sum(area.values())
    without_fill = total - area["fill"]
    rows = []
    for role in ROLES:
        rows.append([arguments.level, role, count[role], "%.2f" % area[role],
                     "%.2f" % (100.0 * area[role] / total),
                     "%.2f" % (100.0 * area[role] / without_fill) if role != "fill" else "-", delay_cells[role]])
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "role", "cells", "area_um2", "share_pct", "share_without_fill_pct",
                         "delay_cells"])
        writer.writerows(rows)
        writer.writerow([arguments.level, "all standard cells", sum(count.values()) - count["scan muxes"],
                         "%.2f" % total, "100.00", "", ""])
        writer.writerow([arguments.level, "standard cells without fill",
                         sum(count.values()) - count["scan muxes"] - count["fill"],
                         "%.2f" % without_fill, "", "100.00", ""])
        writer.writerow([arguments.level, "macros", "", "%.2f" % macro_area, "", "", ""])

    matches = []
    for label, value in (("all standard cells", total), ("without fill", without_fill),
                         ("without fill and antenna diodes", without_fill - area["antenna diodes"])):
        matches.append("%s %.2f um2 (%+.2f against sign-off)" % (label, value, value - arguments.signoff_area))
    with open(arguments.rst, "w") as handle:
        handle.write("..\n   Generated by analysis/area_roles.py from %s\n\n" % os.path.basename(arguments.def_file))
        handle.write("Cell area of %s by role, from the placed cells and the masters' LEF sizes:\n\n" %
                     arguments.level)
        header = ["role", "cells", "area (um2)", "of all (%)", "without fill (%)", "delay cells"]
        body = [[row[1], str(row[2]), row[3], row[4], row[5], str(row[6])] for row in rows]
        body.append(["all standard cells", str(sum(count.values()) - count["scan muxes"]), "%.2f" % total,
                     "100.00", "-", str(sum(delay_cells.values()))])
        widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        handle.write(rule + "\n" + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() +
                     "\n" + rule + "\n")
        for line in body:
            handle.write(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
        handle.write(rule + "\n\n")
        handle.write("Sign-off's cell_area_um2 is %.2f um2. Sums: %s. Macros take %.2f um2.\n" % (
            arguments.signoff_area, "; ".join(matches), macro_area))
    print("%s: %.2f um2 of standard cells, %.2f without fill; sign-off %.2f" % (
        arguments.level, total, without_fill, arguments.signoff_area))


if __name__ == "__main__":
    main()
