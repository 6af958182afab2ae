#!/usr/bin/env python3
# ===========================================================================
# enable_duty.py : enable duty per bank from simulation counts
# ===========================================================================

import argparse
import csv
import sys
from collections import defaultdict

CLASSES = ["1", "2-3", "4-7", "8-15", "16-63", "64+"]


def fail(message):
    print("enable_duty: " + message, file=sys.stderr)
    sys.exit(1)


def read_counts(path):
    edges = {}
    loads = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 5 and words[0] == "CLOCK":
            edges[(words[1], words[2], words[3])] = int(words[4])
        elif len(words) == 7 and words[0] == "LOADS":
            loads[(words[1], words[3])].append((words[2], int(words[4]), int(words[5]), int(words[6])))
        else:
            fail("%s:%d: line not understood: %s" % (path, number, line))
    return edges, loads


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", nargs="+", required=True, help="bank CSV of each level")
    parser.add_argument("--flops", nargs="+", required=True, help="flop CSV of each level")
    parser.add_argument("--counts", nargs="+", required=True, help="RATE=FILE for each run")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--classes-csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--widest", type=int, default=30)
    arguments = parser.parse_args()

    runs = []
    for item in arguments.counts:
        if "=" not in item:
            fail("counts must be given as RATE=FILE: %s" % item)
        rate, path = item.split("=", 1)
        runs.append((rate, path) + read_counts(path))

    banks = []
    for path in arguments.banks:
        with open(path) as handle:
            banks.extend(csv.DictReader(handle))
    if not banks:
        fail("no banks read")
    for bank in banks:
        for rate, path, edges, loads in runs:
            entries = loads.get((bank["level"], bank["bank"]))
            if not entries:
                fail("%s: no count for %s" % (path, bank["bank"]))
            duties = []
            breaches = 0
            for scope, count, breach, total in entries:
                if not total:
                    fail("%s: no clock edges for %s in %s" % (path, bank["bank"], scope))
                duties.append(count / total)
                breaches += breach
            bank["duty_" + rate] = sum(duties) / len(duties)
            bank["breaches_" + rate] = breaches
    rates = [run[0] for run in runs]

    with open(arguments.csv, "w", newline="") as handle:
        fields = ["level", "bank", "clock", "width", "width_class", "hold_when", "exact_bits",
                  "rtl_modules", "signals", "enable_reads"] + ["duty_" + rate for rate in rates] + \
                 ["breaches_" + rate for rate in rates]
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for bank in banks:
            row = dict(bank)
            for rate in rates:
                row["duty_" + rate] = "%.4f" % bank["duty_" + rate]
            writer.writerow(row)

    # width classes
    levels = sorted({bank["level"] for bank in banks}, key=lambda level: level != "link_pair")
    summary = []
    for level in levels:
        for label in CLASSES:
            members = [bank for bank in banks if bank["level"] == level and bank["width_class"] == label]
            flops = sum(int(bank["width"]) for bank in members)
            row = [level, label, len(members), flops]
            for rate in rates:
                loading = sum(int(bank["width"]) * bank["duty_" + rate] for bank in members)
                row += ["%.1f" % loading, "%.3f" % (loading / flops) if flops else "-"]
            summary.append(row)
    header = ["level", "class", "banks", "flops"]
    for rate in rates:
        header += ["flop_duty_sum_" + rate, "mean_duty_" + rate]
    with open(arguments.classes_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(summary)

    # totals by clock
    totals = []
    for path in arguments.flops:
        with open(path) as handle:
            flops = list(csv.DictReader(handle))
        if not flops:
            fail("%s: no flops" % path)
        per_clock = defaultdict(lambda: [0, 0, 0, 0])
        for flop in flops:
            for key in (flop["clock"], "all"):
                per_clock[key][0] += 1
                if flop["kind"].startswith("DFFE"):
                    per_clock[key][1] += 1
                    if flop["bank"]:
                        per_clock[key][2] += 1
                elif flop.get("hold_in_data_logic"):
                    per_clock[key][3] += 1
        for clock in sorted(per_clock, key=lambda clock: (clock == "all", clock)):
            all_flops, enabled, traced, data_hold = per_clock[clock]
            totals.append([flops[0]["level"], clock, all_flops, enabled, traced,
                           "%.1f%%" % (100.0 * enabled / all_flops), data_hold])

    widest = sorted(banks, key=lambda bank: (-int(bank["width"]), bank["bank"]))[:arguments.widest]
    widest_rows = []
    for bank in widest:
        signals = bank["signals"].split()
        shown = " ".join(signals[:3]) + (" +%d more" % (len(signals) - 3) if len(signals) > 3 else "")
        widest_rows.append([bank["bank"], bank["clock"], bank["width"], bank["hold_when"], shown] +
                           ["%.3f" % bank["duty_" + rate] for rate in rates])

    text = ["..", "   Generated by analysis/enable_duty.py from the bank lists and the simulation counts", ""]
    text.append(rst_table("Registers with a load enable, by width class of their bank:",
                          header, summary))
    text.append(rst_table("Flops with a load enable against all flops of each level:",
                          ["level", "clock", "flops", "with enable", "enable traced", "share",
                           "hold in data logic"], totals))
    text.append(rst_table("The %d widest banks:" % arguments.widest,
                          ["bank", "clock", "width", "hold when", "signals"] + ["duty " + rate for rate in rates],
                          widest_rows))
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(text))
    flagged = [bank["bank"] for bank in banks if any(bank["breaches_" + rate] for rate in rates)]
    print("%d banks, duty from %s; %d banks changed state while held: %s" % (
        len(banks), ", ".join(rates), len(flagged), " ".join(flagged) or "none"))


if __name__ == "__main__":
    main()
