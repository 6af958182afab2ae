#!/usr/bin/env python3
# ===========================================================================
# power_classes.py : power of one level by class and by unit
# ===========================================================================

import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["link_pair", "daq_top"])
parser.add_argument("--mode", nargs=2, action="append", metavar=("MODE", "INSTANCES"), required=True)
parser.add_argument("--partition", help="the partition's CSV, for the top")
parser.add_argument("--partitions", type=int, default=4)
parser.add_argument("--source", default="", help="sentence on the runs, for the RST")
parser.add_argument("csv")
parser.add_argument("rst")
args = parser.parse_args()


def fail(message):
    sys.exit(f"power_classes.py: {message}")


# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

CLASSES = [
    "clock network",
    "flop clock pins",
    "flop data and internal",
    "combinational logic",
    "SRAM macros",
    "leakage",
]

OTHER = "other (port, hold and reset buffers, ties, scan lockups, spare cells)"

# Units by module path, first match
UNITS = {
    "link_pair": [
        ("aligner and header search", r"u_link_[ab]\.u_aligner\."),
        ("RS decode", r"u_link_[ab]\.(?!u_descrambler\.|u_buffer\.)"),
        ("descrambler", r"u_link_[ab]\.u_descrambler\."),
        ("latency buffer", r"u_link_[ab]\.u_buffer\."),
        ("downlink", r"u_downlink_[ab]\.|u_fc_capture\."),
        ("registers and counters", r"u_regs\.|u_counters_\w+\.|u_ring\."),
        (OTHER, r"u_reset_\w+\.|u_rate_(word|core)\."),
    ],
    "daq_top": [
        ("clock muxes and trunks", r"u_(word|core)_mux\.|u_(word|core|tx|ring)_test_mux\.|u_tx_gate\.|u_rate_control\."),
        ("capture queue", r"u_builder\.u_(east|west)\."),
        ("builder and CRC", r"u_builder\."),
        ("derandomizer", r"u_derandomizer\."),
        ("stream", r"u_stream\."),
        ("ring", r"u_ring\.|u_regs\."),
        ("fast commands and BX markers", r"u_fast_command\.|u_markers\."),
        (OTHER, r"u_reset_\w+\."),
    ],
}
CLOCK_UNIT = {"link_pair": "clock trees", "daq_top": "clock muxes and trunks"}
PARTITIONS = "four partitions"

# Cells without a module path: kept apart, or given to the unit that they
# serve through their loads (else their drivers)
KEPT_APART = re.compile(
    r"(FILLER|ECO\d*_FILLER|ANTENNA|antenna|hold|transfer_hold|input|output|port_buffer|scan_lockup|spare"
    r"|eco\d+_RESET_B_leaf)_?\d|_\d+__reset_|_\d+__reset_input_"
)
SERVING = re.compile(
    r"(rebuffer|fanout|load_slew|max_cap|max_length|remap|macro_input|macro_output|wire)\d+(_\d+)?"
    r"|eco\d+_(cell|tap)_\d+|net\d+_delay\d+|_\d+__delay\d+|_\d+_"
)
TIE = re.compile(r"sg13g2_tie(hi|lo)")


def read_instances(path):
    try:
        handle = open(path)
    except OSError:
        fail(f"no instance table {path}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "clock_pin_w", "loads", "drivers"]
        if reader.fieldnames != expected:
            fail(f"{path} does not start with its header")
        rows = {}
        for number, row in enumerate(reader, 2):
            try:
                for field in ("internal_w", "switching_w", "leakage_w", "clock_pin_w"):
                    row[field] = float(row[field])
            except (TypeError, ValueError):
                fail(f"line {number} of {path} not understood")
            if row["kind"] not in ("register", "logic", "macro", "clock"):
                fail(f"line {number} of {path} has kind {row['kind']}")
            rows[row["instance"]] = row
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def units_of(rows, level):
    rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[level]]
    units = {}

    def by_path(name, row):
        if row["kind"] == "macro" and row["cell"] == "link_pair":
            return PARTITIONS
        if TIE.fullmatch(row["cell"]):
            return OTHER
        if "." in name:
            for unit, pattern in rules:
                if pattern.match(name):
                    return unit
            return None
        if row["kind"] == "clock":
            return CLOCK_UNIT[level]
        if row["kind"] == "register" and name.startswith("scan_lockup"):
            return OTHER
        if KEPT_APART.match(name):
            return OTHER
        return "serving" if SERVING.fullmatch(name) else None

    for name, row in rows.items():
        units[name] = by_path(name, row)

    # Serving cells follow the majority of what they drive, through other
    # serving cells, and else what drives them
    def resolve(name, visiting):
        unit = units.get(name)
        if unit != "serving":
            return unit
        if name in visiting:
            return None
        visiting.add(name)
        for field in ("loads", "drivers"):
            votes = collections.Counter()
            for neighbour in rows[name][field].split(","):
                if neighbour in rows:
                    found = resolve(neighbour, visiting)
                    if found and found != PARTITIONS:
                        votes[found] += 1
            if votes:
                return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        return None

    for name in rows:
        if units[name] == "serving":
            found = resolve(name, set())
            if found:
                units[name] = found
    for name in rows:
        if units[name] == "serving":
            units[name] = None

    unknown = sorted(name for name, unit in units.items() if unit is None)
    if unknown:
        fail(f"{len(unknown)} instances of {level} cannot be given a unit, first {unknown[0]} "
             f"({rows[unknown[0]]['cell']})")
    return units


def class_parts(row):
    internal, switching, leakage, clock_pin = (row[field] for field in ("internal_w", "switching_w", "leakage_w", "clock_pin_w"))
    if row["kind"] == "clock":
        return {"clock network": internal + switching, "leakage": leakage}
    if row["kind"] == "register":
        return {"flop clock pins": clock_pin, "flop data and internal": internal - clock_pin + switching, "leakage": leakage}
    if row["kind"] == "macro":
        return {"SRAM macros": internal + switching, "leakage": leakage}
    return {"combinational logic": internal + switching, "leakage": leakage}


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

partition = collections.defaultdict(dict)
if args.level == "daq_top":
    if not args.partition:
        fail("the top needs the partition's table (--partition)")
    try:
        with open(args.partition) as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                partition[(row["mode"], row["table"])][row["row"]] = float(row["mw"])
    except (OSError, KeyError, ValueError):
        fail(f"partition table {args.partition} missing or not understood")

unit_order = [unit for unit, _ in UNITS[args.level] if unit != OTHER] + [CLOCK_UNIT[args.level]]
if args.level == "daq_top":
    unit_order.append(PARTITIONS)
unit_order = list(dict.fromkeys(unit_order)) + [OTHER]

results = []
for mode, path in args.mode:
    rows = read_instances(path)
    units = units_of(rows, args.level)
    classes = collections.Counter()
    by_unit = collections.Counter()
    for name, row in rows.items():
        if units[name] == PARTITIONS:
            continue
        for part, watts in class_parts(row).items():
            classes[part] += watts * 1e3
            by_unit[units[name]] += watts * 1e3
    if args.level == "daq_top":
        own = partition[(mode, "class")]
        if not own or "total" not in own:
            fail(f"the partition's table has no {mode} figures")
        for part in CLASSES:
            classes[part] += args.partitions * own[part]
        by_unit[PARTITIONS] = args.partitions * own["total"]
    total = sum(classes.values())
    if abs(total - sum(by_unit.values())) > 0.001:
        fail(f"{mode}: classes and units do not add up to one total")
    if total <= 0.0:
        fail(f"{mode}: total power is {total}")
    results.append((mode, "class", [(part, classes[part]) for part in CLASSES], total))
    results.append((mode, "unit", [(unit, by_unit[unit]) for unit in unit_order], total))

with open(args.csv, "w", newline="") as handle:
    handle.write(f"# generated by analysis/power_classes.py, {args.level}\n")
    writer = csv.writer(handle)
    writer.writerow(["level", "mode", "table", "row", "mw", "percent"])
    for mode, table, entries, total in results:
        for row, mw in entries:
            writer.writerow([args.level, mode, table, row, f"{mw:.6f}", f"{100 * mw / total:.2f}"])
        writer.writerow([args.level, mode, table, "total", f"{total:.6f}", "100.00"])

# ---------------------------------------------------------------------------
# RST
# ---------------------------------------------------------------------------

modes = [mode for mode, _ in args.mode]
with open(args.rst, "w") as handle:
    handle.write(f".. generated by analysis/power_classes.py, {args.level}\n\n")
    if args.source:
        handle.write(args.source.strip() + "\n\n")
    for table, title in (("class", "Class"), ("unit", "Unit")):
        entries = {mode: dict(rows) for mode, kind, rows, _ in results if kind == table}
        totals = {mode: total for mode, kind, _, total in results if kind == table}
        names = [row for row, _ in next(rows for _, kind, rows, _ in results if kind == table)]
        width = max(len(name) for name in names + ["total"])
        columns = [width] + [9, 7] * len(modes)
        rule = " ".join("=" * column for column in columns)
        heading = [title.ljust(width)] + [text for mode in modes for text in (f"{mode} mW".rjust(9), "%".rjust(7))]
        handle.write(f"Power of ``{args.level}`` by {table} at the typical corner is given below.\n\n")
        handle.write(rule + "\n" + " ".join(heading) + "\n" + rule + "\n")
        for name in names + ["total"]:
            cells = [name.ljust(width)]
            for mode in modes:
                mw = totals[mode] if name == "total" else entries[mode][name]
                cells += [f"{mw:9.3f}", f"{100 * mw / totals[mode]:7.1f}"]
            handle.write(" ".join(cells) + "\n")
        handle.write(rule + "\n\n")
