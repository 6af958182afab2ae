#!/usr/bin/env python3
# ===========================================================================
# rc_correlation.py : flow extraction against sign-off's, by net class
# ===========================================================================

import argparse
import collections
import re
import sys

LENGTH_BUCKETS = [(20.0, "signal <20 um"), (100.0, "signal 20-100 um"),
                  (500.0, "signal 100-500 um"), (float("inf"), "signal >=500 um")]
DOMINANT_SHARE = 0.8


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------

def read_spef(path):
    """Per net: ground and coupling capacitance in pF, resistor sum in ohms."""
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    res_scale = {"OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    cap_unit = 1.0
    ohm_unit = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                cap_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                ohm_unit = float(value) * res_scale[unit.upper()]
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                net = [0.0, 0.0, 0.0]
                nets[unescape(names.get(key, key))] = net
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif line.startswith("*") and not line[1].isdigit():
                    section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net[0] += float(fields[2]) * cap_unit
                elif len(fields) == 4:
                    net[1] += float(fields[3]) * cap_unit
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net[2] += float(fields[3]) * ohm_unit
    return nets


# ---------------------------------------------------------------------------
# DEF: routed length per layer, pins and use of each net
# ---------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path, macro_pattern, partition_pattern):
    units = 1000.0
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                masters[unescape(fields[1])] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    name = unescape(stripped.split()[1])
                    current = {"length": collections.Counter(), "pins": [], "use": "SIGNAL"}
                    nets[name] = current
                    header = True
                if current is None:
                    continue
                if header:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+")[0]):
                        current["pins"].append((unescape(inst), pin))
                    if "+" in stripped:
                        header = False
                use = re.search(r"\+ USE (\w+)", stripped)
                if use:
                    current["use"] = use.group(1)
                route = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
                if route:
                    layer = route.group(1)
                    rest = re.sub(r"RECT\s*\([^)]*\)", " ", route.group(2))
                    last = None
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                        if last is None:
                            last = (float(x), float(y))
                            continue
                        point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                        current["length"][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                        last = point
                if stripped.endswith(";"):
                    current = None

    macros = {inst for inst, master in masters.items() if re.match(macro_pattern, master)}
    partitions = {inst for inst, master in masters.items()
                  if partition_pattern and re.match(partition_pattern, master)}
    classes = {}
    dominant = {}
    for name, net in nets.items():
        total = sum(net["length"].values())
        insts = {inst for inst, _ in net["pins"]}
        if net["use"] == "CLOCK":
            kind = "clock"
        elif insts & macros:
            kind = "into SRAM"
        elif "PIN" in insts or insts & partitions:
            kind = "partition boundary"
        else:
            kind = next(label for limit, label in LENGTH_BUCKETS if total < limit)
        classes[name] = kind
        if total > 0:
            layer, length = net["length"].most_common(1)[0]
            if length >= DOMINANT_SHARE * total:
                dominant[name] = layer
    return classes, dominant


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def compare(groups, flow, signoff):
    rows = []
    for group in groups:
        names = [name for name in groups[group] if name in flow and name in signoff]
        if not names:
            continue
        flow_cap = sum(sum(flow[name][:2]) for name in names)
        signoff_cap = sum(sum(signoff[name][:2]) for name in names)
        flow_ground = sum(flow[name][0] for name in names)
        signoff_ground = sum(signoff[name][0] for name in names)
        flow_res = sum(flow[name][2] for name in names)
        signoff_res = sum(signoff[name][2] for name in names)
        rows.append((group, len(names), flow_cap, signoff_cap,
                     signoff_cap / flow_cap if flow_cap else float("nan"),
                     signoff_ground / flow_ground if flow_ground else float("nan"),
                     flow_res, signoff_res,
                     signoff_res / flow_res if flow_res else float("nan")))
    return rows


def print_table(title, rows, out):
    print(title, file=out)
    print(f"  {'class':<22} {'nets':>6} {'C flow pF':>10} {'C s/o pF':>10} {'C ratio':>8} "
          f"{'Cg ratio':>8} {'R flow kohm':>12} {'R s/o kohm':>11} {'R ratio':>8}", file=out)
    for group, count, flow_cap, signoff_cap, ratio, ground_ratio, flow_res, signoff_res, res_ratio in rows:
        print(f"  {group:<22} {count:>6} {flow_cap:>10.3f} {signoff_cap:>10.3f} {ratio:>8.3f} "
              f"{ground_ratio:>8.3f} {flow_res / 1e3:>12.1f} {signoff_res / 1e3:>11.1f} {res_ratio:>8.3f}",
              file=out)
    print(file=out)


def print_spread(title, flow, signoff, least_pf, out):
    ratios = sorted(sum(signoff[name][:2]) / sum(flow[name][:2]) for name in flow
                    if name in signoff and sum(flow[name][:2]) >= least_pf)
    if not ratios:
        return
    pick = lambda share: ratios[min(len(ratios) - 1, int(share * len(ratios)))]
    print(f"{title}: {len(ratios)} nets of {least_pf * 1e3:.0f} fF or more, C ratio median {pick(0.5):.3f}, "
          f"95% {pick(0.95):.3f}, 99% {pick(0.99):.3f}, largest {ratios[-1]:.3f}", file=out)
    print(file=out)


# ---------------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------------

def read_slacks(paths):
    slacks = collections.defaultdict(dict)
    for path in paths:
        with open(path) as table:
            next(table)
            for line in table:
                extraction, mode, corner, check, clock, endpoint, slack = line.rstrip("\n").split("\t")
                key = (mode, corner, check)
                endpoint_key = (clock, endpoint)
                old = slacks[(extraction,) + key].get(endpoint_key)
                if old is None or float(slack) < old:
                    slacks[(extraction,) + key][endpoint_key] = float(slack)
    return slacks


def print_slacks(level, slacks, worst_count, out):
    extractions = ["flow", "unscaled", "proposed"]
    print(f"{level}: worst slack in ns, and the offset from sign-off's extraction on its "
          f"{worst_count} worst endpoints (mean / largest optimism)", file=out)
    print(f"  {'mode':<6} {'corner':<6} {'check':<6} {'flow':>8} {'unscaled':>9} {'proposed':>9} {'signoff':>8}   "
          + "  ".join(f"{name + ' offset':>17}" for name in extractions), file=out)
    keys = sorted({key[1:] for key in slacks if key[0] == "signoff"})
    for mode, corner, check in keys:
        reference = slacks[("signoff", mode, corner, check)]
        worst = sorted(reference, key=reference.get)[:worst_count]
        line = f"  {mode:<6} {corner:<6} {check:<6}"
        for name in extractions + ["signoff"]:
            table = slacks.get((name, mode, corner, check), {})
            line += f" {min(table.values()) if table else float('nan'):>8.3f}"
        line += "  "
        for name in extractions:
            table = slacks.get((name, mode, corner, check), {})
            offsets = [table[end] - reference[end] for end in worst if end in table]
            if offsets:
                line += f"  {sum(offsets) / len(offsets):>+8.3f} / {max(offsets):>+6.3f}"
        print(line, file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--macro", default=r"RM_IHPSG13_")
    parser.add_argument("--partition", default="")
    parser.add_argument("--pair", nargs=3, action="append", default=[],
                        metavar=("NAME", "SPEF", "SIGNOFF_SPEF"))
    parser.add_argument("--slacks", nargs="*", default=[])
    parser.add_argument("--worst", type=int, default=100)
    parser.add_argument("--out", default="-")
    args = parser.parse_args()
    out = sys.stdout if args.out == "-" else open(args.out, "w")

    if args.pair:
        classes, dominant = read_def(args.def_file, args.macro, args.partition)
        by_class = collections.defaultdict(list)
        for name, kind in classes.items():
            by_class[kind].append(name)
        order = ["clock", "into SRAM", "partition boundary"] + [label for _, label in LENGTH_BUCKETS]
        by_class = {kind: by_class[kind] for kind in order if kind in by_class}
        by_class["all nets"] = list(classes)
        by_layer = collections.defaultdict(list)
        for name, layer in dominant.items():
            by_layer[layer].append(name)
        by_layer = dict(sorted(by_layer.items()))

        for label, flow_path, signoff_path in args.pair:
            flow = read_spef(flow_path)
            signoff = read_spef(signoff_path)
            print_table(f"{args.level} {label}: by net class", compare(by_class, flow, signoff), out)
            print_table(f"{args.level} {label}: by layer ({int(DOMINANT_SHARE * 100)}% of the net's length or more)",
                        compare(by_layer, flow, signoff), out)
            print_spread(f"{args.level} {label}", flow, signoff, 0.01, out)

    if args.slacks:
        print_slacks(args.level, read_slacks(args.slacks), args.worst, out)

    if out is not sys.stdout:
        out.close()


if __name__ == "__main__":
    main()
