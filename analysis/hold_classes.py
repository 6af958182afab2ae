# ===========================================================================
# hold_classes.py : hold-repair cells of the top by class
# ===========================================================================

import argparse
import csv
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPAIR_VIEWS = [("flow", "slow"), ("flow", "fast"), ("shift", "slow"), ("shift", "fast")]
SIGNOFF_VIEWS = [(mode, corner) for mode in ("full", "half", "shift") for corner in ("slow", "fast")]
HOLD_CELL = re.compile(r"^hold\d+$")
BIT = re.compile(r"\[\d+\]")


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index] == " ":
            index += 1
        elif text[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                if end == len(text):
                    raise InputError(f"unbalanced braces in: {text}")
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = text.find(" ", index)
            end = len(text) if end < 0 else end
            words.append(text[index:end])
            index = end
    return words


def read_cells(path):
    if not path.is_file():
        raise InputError(f"missing cell list {path}")
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = tcl_words(line.strip())
        if len(words) != 5:
            raise InputError(f"{path}:{number}: expected 5 fields, found {len(words)}")
        name, master, area, driver, loads = words
        try:
            area = float(area)
        except ValueError:
            raise InputError(f"{path}:{number}: area '{area}' is not a number")
        cells[name] = {"master": master, "area": area, "driver": driver, "loads": tcl_words(loads)}
    return cells


def read_paths(path):
    if not path.is_file():
        raise InputError(f"missing timing report {path}")
    text = path.read_text()
    start = text.find('{"checks"')
    if start < 0:
        raise InputError(f"{path}: no checks in the report")
    try:
        checks = json.loads(text[start:])["checks"]
    except (json.JSONDecodeError, KeyError) as error:
        raise InputError(f"{path}: cannot parse: {error}")
    paths = {}
    for check in checks:
        try:
            paths[check["endpoint"]] = summarize(check)
        except (KeyError, TypeError, IndexError) as error:
            raise InputError(f"{path}: check to {check.get('endpoint')} lacks {error}")
    if not paths:
        raise InputError(f"{path}: no paths")
    return paths


TREES = {"u_word_test_mux": "word", "u_core_test_mux": "core", "u_tx_test_mux": "transmit",
         "u_ring_test_mux": "ring"}


def clock_tree(points):
    for point in points:
        root = point.get("instance", "").split(".")[0]
        if root in TREES:
            return TREES[root]
    return "mux control" if points else ""


def clock_latency(points):
    if len(points) < 2:
        return None
    return (points[-1]["arrival"] - points[0]["arrival"]) * 1e9


def summarize(check):
    chain_delay = 0.0
    chain = []
    previous = None
    for point in check["source_path"]:
        instance = point.get("instance", "")
        if HOLD_CELL.match(instance) and previous is not None:
            chain_delay += point["arrival"] - previous
            if instance not in chain:
                chain.append(instance)
        previous = point["arrival"]
    return {
        "start": check["startpoint"],
        "end": check["endpoint"],
        "launch_clock": check.get("source_clock", ""),
        "capture_clock": check.get("target_clock", ""),
        "slack": check["slack"] * 1e9,
        "chain_delay": chain_delay * 1e9,
        "chain": chain,
        "launch_latency": clock_latency(check.get("source_clock_path") or []),
        "capture_latency": clock_latency(check.get("target_clock_path") or []),
        "crpr": check["crpr"] * 1e9,
        "launch_tree": clock_tree(check.get("source_clock_path") or []),
        "capture_tree": clock_tree(check.get("target_clock_path") or []),
    }


# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

def port_name(name):
    return BIT.sub("", name)


def start_kind(start):
    if start.startswith("u_pair"):
        return "partition " + port_name(start.split("/")[1])
    if "/" not in start:
        return "port " + port_name(start)
    instance = start.rsplit("/", 1)[0]
    if "scan_lockup" in instance:
        return "lockup latch"
    parts = instance.split(".")
    if parts[0] == "u_builder" and len(parts) > 2 and parts[1] in ("u_east", "u_west"):
        return "u_builder." + parts[1]
    return parts[0]


def end_kind(end):
    if end.startswith("u_pair"):
        return "partition " + port_name(end.split("/")[1])
    if "/" not in end:
        return "port " + port_name(end)
    instance, pin = end.rsplit("/", 1)
    return instance.split(".")[0] + " " + port_name(pin)


def class_of(path):
    start = start_kind(path["start"])
    end = end_kind(path["end"])
    pin = end.split(" ")[-1]
    trees = f"from the {path['launch_tree']} to the {path['capture_tree']} tree"
    if path["launch_tree"] == path["capture_tree"]:
        trees = f"on the {path['launch_tree']} tree"
    if start == "port scan_in":
        return "scan input port into the first flop"
    if start == "port scan_en":
        return "scan enable"
    if start == "lockup latch":
        return "lockup latch to next flop"
    if pin in ("SCD", "SCE"):
        if start.startswith("u_builder.u_") and end.startswith("u_builder"):
            return "scan path within a capture half"
        return f"scan path between other top flops {trees}"
    if start.startswith("partition "):
        return f"{start} to the top's flops"
    if start.startswith("port "):
        return f"input {start[5:]} to the top's flops"
    if pin in ("A_DIN", "A_ADDR", "A_BM"):
        return "derandomizer SRAM inputs"
    if start in ("u_word_mux", "u_core_mux"):
        return "rate mux control registers"
    return f"top logic {trees}"


# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

def measure(args):
    stages = [Path(name) for name in args.stage_cells]
    final = read_cells(Path(args.final_cells))
    if not final:
        raise InputError(f"{args.final_cells}: no hold-repair cells")
    inserted = {}
    for stage in stages:
        for name in read_cells(stage):
            inserted.setdefault(name, stage.stem.replace("cells_", ""))
    for name in final:
        inserted.setdefault(name, "final")

    views = {}
    for mode, corner in sorted(set(REPAIR_VIEWS + SIGNOFF_VIEWS)):
        with_chain = read_paths(Path(args.paths) / f"paths_{mode}_{corner}.json")
        without = read_paths(Path(args.paths) / f"paths_{mode}_{corner}_without.json")
        if set(with_chain) != set(without):
            raise InputError(f"{mode} {corner}: the runs with and without the chains time different endpoints")
        views[(mode, corner)] = (with_chain, without)

    # Endpoints whose worst path passes each cell, in any view
    endpoints = defaultdict(set)
    for with_chain, _ in views.values():
        for end, path in with_chain.items():
            for cell in path["chain"]:
                if cell not in final:
                    raise InputError(f"{cell} on the path to {end} is not in the cell list")
                endpoints[cell].add(end)

    rows = []
    for name, cell in sorted(final.items()):
        row = {"cell": name, "master": cell["master"], "area": cell["area"], "stage": inserted[name]}
        worst = None
        for view in REPAIR_VIEWS:
            for end in endpoints.get(name, ()):
                path = views[view][1].get(end)
                if path is not None and (worst is None or path["slack"] < worst[1]["slack"]):
                    worst = (view, path)
        if worst is None:
            row.update({"class": "on no endpoint's worst path", "start": cell["driver"],
                        "end": " ".join(cell["loads"])})
            rows.append(row)
            continue
        view, path = worst
        functional = views[("full", "fast")][0].get(path["end"], path)
        signoff = min(((views[v][1][path["end"]]["slack"], v) for v in SIGNOFF_VIEWS if path["end"] in views[v][1]),
                      default=(None, ("", "")))
        with_chain = views[view][0][path["end"]]
        difference = None
        if path["launch_latency"] is not None and path["capture_latency"] is not None:
            difference = path["capture_latency"] - path["launch_latency"]
        row.update({
            "class": class_of(path),
            "start": path["start"],
            "end": path["end"],
            "launch_clock": functional["launch_clock"],
            "capture_clock": functional["capture_clock"],
            "launch_tree": path["launch_tree"],
            "capture_tree": path["capture_tree"],
            "repair_mode": view[0],
            "repair_corner": view[1],
            "repair_clocks": f"{path['launch_clock']} to {path['capture_clock']}",
            "slack_with": with_chain["slack"],
            "chain_delay": with_chain["chain_delay"],
            "slack_without": path["slack"],
            "launch_latency": path["launch_latency"],
            "capture_latency": path["capture_latency"],
            "arrival_difference": difference,
            "crpr": path["crpr"],
            "signoff_slack_without": signoff[0],
            "signoff_mode": signoff[1][0],
            "signoff_corner": signoff[1][1],
        })
        rows.append(row)
    return rows


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

CELL_FIELDS = ["cell", "master", "area", "stage", "class", "start", "end", "launch_clock", "capture_clock",
               "launch_tree", "capture_tree", "repair_mode", "repair_corner", "repair_clocks", "slack_with",
               "chain_delay", "slack_without", "launch_latency", "capture_latency", "arrival_difference", "crpr",
               "signoff_slack_without", "signoff_mode", "signoff_corner"]


def number(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def most_common(values):
    values = [value for value in values if value]
    return Counter(values).most_common(1)[0][0] if values else ""


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def summarize_classes(rows, margin):
    classes = defaultdict(list)
    for row in rows:
        classes[row["class"]].append(row)
    summary = []
    for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        stages = Counter(row["stage"] for row in members)
        without = [row["slack_without"] for row in members if row.get("slack_without") is not None]
        signoff = [row["signoff_slack_without"] for row in members if row.get("signoff_slack_without") is not None]
        summary.append({
            "class": name,
            "cells": len(members),
            "area": sum(row["area"] for row in members),
            "start": most_common(start_kind(row["start"]) for row in members if row.get("repair_mode")),
            "end": most_common(end_kind(row["end"]) for row in members if row.get("repair_mode")),
            "clocks": most_common(row["repair_clocks"] for row in members if row.get("repair_mode")),
            "repair_view": most_common(f"{row['repair_mode']} {row['repair_corner']}"
                                       for row in members if row.get("repair_mode")),
            "signoff_view": most_common(f"{row['signoff_mode']} {row['signoff_corner']}"
                                        for row in members if row.get("signoff_mode")),
            "arrival_difference": median(row.get("arrival_difference") for row in members),
            "crpr": median(row.get("crpr") for row in members),
            "slack_without": median(without),
            "chain_delay": median(row.get("chain_delay") for row in members),
            "signoff_short": sum(1 for slack in signoff if slack < 0),
            "margin_only": sum(1 for slack in without if 0 <= slack < margin),
            "already_met": sum(1 for slack in without if slack >= margin),
            "stages": " ".join(f"{stage} {count}" for stage, count in stages.most_common()),
        })
    return summary


CLASS_FIELDS = ["class", "cells", "area", "start", "end", "clocks", "repair_view", "signoff_view",
                "arrival_difference", "crpr", "slack_without", "chain_delay", "signoff_short", "margin_only",
                "already_met", "stages"]


def write_csv(path, fields, rows):
    with open(path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: number(value) if isinstance(value, float) else value
                             for key, value in row.items()})


def write_rst(path, rows, summary, args):
    total_area = sum(row["area"] for row in rows)
    stages = Counter(row["stage"] for row in rows)
    table = [["Class", "Cells", "Area (um2)", "Start", "End", "Repair view", "Clocks", "Arrival diff. (ns)",
              "Slack without (ns)", "Short at sign-off", "Margin only", "Met without"]]
    for entry in summary:
        table.append([entry["class"], str(entry["cells"]), f"{entry['area']:.0f}", entry["start"], entry["end"],
                      entry["repair_view"], entry["clocks"], number(entry["arrival_difference"]), number(entry["slack_without"]),
                      str(entry["signoff_short"]), str(entry["margin_only"]), str(entry["already_met"])])
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    title = "Hold-repair cells of the top"
    lines = [
        ".. generated by analysis/hold_classes.py from the layout in " + args.layout,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"The layout holds {len(rows)} hold-repair cells of {total_area:.0f} um2, inserted by stage as "
        + ", ".join(f"{stage} {count}" for stage, count in stages.most_common()) + ".",
        "Each cell is classed by the endpoint of its worst path that comes nearest to needing it in the",
        "repair's views (flow.sdc and shift.sdc at the slow and fast corners), timed with the chain and with",
        "every chain cell at no delay. The arrival difference is the capture latency less the launch latency",
        "in that view. Margin only counts cells whose endpoint holds without the chain, but by less than the",
        f"repair's margin of {args.margin:.2f} ns. Short at sign-off counts those that miss hold without the",
        "chain in mode full, half or shift at either corner.",
        "",
        rule,
    ]
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    lines.append(rule)
    for line in table[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="hold-repair cells of the top by class")
    parser.add_argument("--final-cells", required=True)
    parser.add_argument("--stage-cells", nargs="*", default=[])
    parser.add_argument("--paths", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        rows = measure(args)
    except InputError as error:
        print(f"hold classes: {error}", file=sys.stderr)
        return 1
    out = Path(args.out)
    summary = summarize_classes(rows, args.margin)
    write_csv(out / "hold_cells.csv", CELL_FIELDS, rows)
    write_csv(out / "hold_classes.csv", CLASS_FIELDS, summary)
    write_rst(out / "hold_classes.rst", rows, summary, args)
    print(f"{len(rows)} hold-repair cells, {sum(row['area'] for row in rows):.0f} um2, {len(summary)} classes")
    for entry in summary:
        print(f"  {entry['cells']:5d} {entry['area']:8.0f} um2  {entry['class']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
