#!/usr/bin/env python3
# ===========================================================================
# views_manifest.py : manifest of the hand-off views, read from the files
# ===========================================================================

import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

import klayout.db as kdb

LEVELS = ("daq_top", "link_pair")
PARTITION = "link_pair"


class Missing(Exception):
    pass


def text_of(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} is missing or empty")
    return path.read_text()


# ---------------------------------------------------------------------------
# Contents
# ---------------------------------------------------------------------------

def gds_content(path, sram):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cells()
    if len(top) != 1:
        raise Missing(f"{path} has {len(top)} top cells")
    top = top[0]
    counts = Counter()
    instances = top.begin_instances_rec()
    while not instances.at_end():
        counts[instances.inst_cell().name] += 1
        instances.next()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    parts = []
    if counts[PARTITION]:
        state = "empty" if layout.cell(PARTITION).is_empty() else "merged"
        parts.append(f"{counts[PARTITION]} {PARTITION} {state}")
    parts.append(f"{counts[sram]} SRAMs")
    content = f"layout of {top.name}, {', '.join(parts)}, {len(empty)} empty cells"
    merged = counts[PARTITION] if counts[PARTITION] and not layout.cell(PARTITION).is_empty() else 0
    return content, empty, (merged, counts[sram])


def lef_content(path):
    text = text_of(path)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text)
    signal_layers, supply_layers = set(), set()
    signals = supplies = 0
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\s)", text, re.S):
        body = pin.group(2)
        layers = set(re.findall(r"LAYER (\S+) ;\n\s+RECT", body))
        if re.search(r"USE (POWER|GROUND)", body):
            supplies += 1
            supply_layers |= layers
        else:
            signals += 1
            signal_layers |= layers
    obstructions = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    obstructed = re.findall(r"LAYER (\S+) ;", obstructions.group(1)) if obstructions else []
    if not size or not signals:
        raise Missing(f"{path} holds no macro with pins")
    blocked = f"obstructed {obstructed[0]} to {obstructed[-1]}" if obstructed else "no obstructions"
    return (f"abstract {float(size.group(1)):.2f} x {float(size.group(2)):.2f} um, {signals} pins on "
            f"{'/'.join(sorted(signal_layers))}, {supplies} supply on {'/'.join(sorted(supply_layers))}, {blocked}")


def netlist_content(path, level, sram):
    text = text_of(path)
    header = re.search(r"module\s+" + level + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise Missing(f"{path} has no module {level}")
    ports = re.split(r"[\s,]+", header.group(1).strip())
    supply = "with supply ports" if {"VDD", "VSS"} & set(ports) else "no supply ports"
    partitions = re.findall(r"^\s*" + PARTITION + r"\s+(\S+)\s*\(", text, re.M)
    srams = len(re.findall(r"^\s*" + sram + r"\s", text, re.M))
    parts = [f"netlist, {supply}", f"{srams} SRAMs"]
    if partitions:
        parts.append(f"{len(partitions)} {PARTITION} instances ({', '.join(partitions)}) as a black box")
    return ", ".join(parts), (len(partitions), srams)


def spef_content(path):
    text = text_of(path)
    design = re.search(r'\*DESIGN\s+"([^"]+)"', text)
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    return f"extracted wires of {design.group(1) if design else '?'}, {nets} nets"


def sdc_content(path):
    text = text_of(path)
    mode = re.search(r"^# Mode (\w+): (.*)\.$", text, re.M)
    if not mode:
        raise Missing(f"{path} has no mode line")
    return f"constraints, {mode.group(2)}"


def lib_content(path):
    text = text_of(path)
    cell = re.search(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)
    pins = len(re.findall(r'\bpin\s*\(', text))
    types = Counter(re.findall(r"timing_type\s*:\s*(\w+)\s*;", text))
    return (f"model of {cell.group(1) if cell else '?'}, {pins} pins, {types['setup_rising']} setup, "
            f"{types['hold_rising']} hold, {types['rising_edge']} clock-to-output")


# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) != 5:
        sys.exit("usage: views_manifest.py HANDOFF CORNERS MODES SRAM")
    handoff = Path(sys.argv[1])
    corners, modes, sram = sys.argv[2].split(), sys.argv[3].split(), sys.argv[4]

    rows = []
    empty_cells = set()
    in_layout = {}
    in_netlist = {}
    try:
        for level in LEVELS:
            content, empty, in_layout[level] = gds_content(handoff / f"{level}.gds", sram)
            empty_cells |= set(empty)
            rows.append((f"{level}.gds", level, "-", "-", content))
            rows.append((f"{level}.lef", level, "-", "-", lef_content(handoff / f"{level}.lef")))
            content, in_netlist[level] = netlist_content(handoff / f"{level}.v", level, sram)
            rows.append((f"{level}.v", level, "-", "-", content))
            for corner in corners:
                rows.append((f"{level}_{corner}.spef", level, corner, "-",
                             spef_content(handoff / f"{level}_{corner}.spef")))
            for mode in modes + ["flow"]:
                rows.append((f"{level}_{mode}.sdc", level, "-", mode, sdc_content(handoff / f"{level}_{mode}.sdc")))
        for corner in corners:
            for mode in modes:
                name = f"daq_top_{corner}_{mode}.lib"
                rows.append((name, "daq_top", corner, mode, lib_content(handoff / name)))
        for corner in corners:
            name = f"{PARTITION}_{corner}.lib"
            rows.append((name, PARTITION, corner, "view", lib_content(handoff / name)))
    except Missing as error:
        sys.exit(f"views_manifest.py: {error}")

    # The top's GDS must hold every partition merged and every SRAM that the
    # netlists place, its own and the partitions'
    partitions, own_srams = in_netlist["daq_top"]
    expected = (partitions, own_srams + partitions * in_netlist[PARTITION][1])
    if in_layout["daq_top"] != expected:
        sys.exit(f"views_manifest.py: daq_top.gds holds {in_layout['daq_top'][0]} merged partitions and "
                 f"{in_layout['daq_top'][1]} SRAMs, the netlists {expected[0]} and {expected[1]}")

    known = {row[0] for row in rows} | {"MANIFEST.txt", "views.stamp", "logs"}
    unknown = sorted(path.name for path in handoff.iterdir() if path.name not in known)
    if unknown:
        sys.exit(f"views_manifest.py: files the manifest does not name: {' '.join(unknown)}")

    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    head = ("File", "Level", "Corner", "Mode", "Content")
    widths = [max(width, len(title)) for width, title in zip(widths, head)]
    rule = " ".join("=" * width for width in widths) + " " + "=" * max(len(row[4]) for row in rows)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells[:4], widths)) + " " + cells[4]

    def note(number, sentences):
        lines = textwrap.wrap(sentences, 76, initial_indent=f"{number}. ", subsequent_indent="   ",
                              break_on_hyphens=False)
        return lines + [""]

    empty = ", ".join(sorted(empty_cells))
    text = [
        "Hand-off views of daq_top",
        "=========================",
        "",
        "The views below were built by make views from the routed databases of",
        "both levels. Each file and what it holds is listed in the table.",
        "",
        rule, line(head), rule, *[line(row) for row in rows], rule,
        "",
        "Notes",
        "-----",
        "",
        *note(1, f"The GDS of daq_top holds its {partitions} partitions and all {expected[1]} SRAMs that "
                 f"the netlists place. The cells {empty} "
                 "are named by the kit's SRAM layout and shipped without shapes, so they are empty here "
                 "and the chip must merge them from SRAM layout data that the kit does not ship."),
        *note(2, "The netlists carry no supply ports. VDD and VSS stand in the LEF and GDS only. "
                 f"daq_top.v instantiates {PARTITION} as a black box, whose netlist is {PARTITION}.v."),
        *note(3, "The SPEF files hold each level's own wires, so the top's leave out the partitions, "
                 f"whose wires are in {PARTITION}'s files. Each corner is extracted with the kit's rules, "
                 "its capacitance scaled by 1.12 (slow), 1.0 (typical) or 0.88 (fast), as sign-off does."),
        *note(4, "The supply pins of daq_top.lef are the TopMetal1 straps of the top and of the "
                 "partitions. TopMetal1 and the layers below are obstructed over the whole outline, "
                 "so the chip joins the straps from TopMetal2 by vias."),
        *note(5, "The models of daq_top are written for one mode each, with that mode's case analysis. "
                 "Setup, hold, pulse width and period checks hold the block's derates (0.95 early, "
                 "1.05 late). Clock-to-output delays are written without them, so the chip must apply "
                 "its own cell-delay derates to the model, as it does to its cells. Early delays stand "
                 "in the timing groups with an sdf_cond. Drivers and loads are the chip's own, since "
                 "every arc is a table over the slew or load at the pin."),
        *note(6, "rate_half and the four resets are asynchronous in the functional modes. The block "
                 "bounds them by a maximum delay that ignores clock latency, which a model cannot hold. "
                 "The models time them as plain setup arcs, so the chip must constrain them as "
                 "asynchronous inputs of its own."),
        *note(7, f"The {PARTITION} models are the views that the top was built and signed off with, "
                 "written from the partition's view constraints (full rate, test_mode held low, "
                 "scan_en free). They are given for reference."),
    ]
    (handoff / "MANIFEST.txt").write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
