#!/usr/bin/env python3
# ===========================================================================
# enable_banks.py : registers with load enables, banked by enable net
# ===========================================================================

import argparse
import csv
import os
import random
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ParseError, read_lef, read_liberty, read_verilog

# Every register and port takes random values, one bit per pattern. A net
# is taken as a flop's enable when its hold level gives D equal to Q in
# every pattern, so a rare load can still be missed; the counters in the
# simulation check each bank for changes while it is held.
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
SIDE_DEPTH = 4
SUFFIX = re.compile(r"^(.*)\$_(\w+?)_$")


def fail(message):
    print("enable_banks: " + message, file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------

def python_function(function, inputs):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(inputs, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % pin, "v['%s']" % pin, text)
    if text.strip() in ("0", "1"):
        return (lambda constant: lambda v: MASK if constant else 0)(text.strip() == "1")
    return eval("lambda v: (" + text + ") & MASK", {"MASK": MASK})


def verilog_function(function, inputs, nets):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(inputs, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % pin, "@%s@" % pin, text)
    for pin in inputs:
        text = text.replace("@%s@" % pin, nets[pin])
    return text


# ---------------------------------------------------------------------------
# Design graph
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, module, cells, macros):
        self.module = module
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.combinational = {}
        self.sequential = {}
        self.functions = {}
        for instance in module.instances.values():
            cell = cells.get(instance.cell)
            if cell is not None:
                directions = {pin: "input" for pin in cell.inputs}
                directions.update({pin: "output" for pin in cell.outputs})
            elif instance.cell in macros:
                directions = {pin.split("[")[0]: kind for pin, kind in macros[instance.cell].pins.items()}
            else:
                fail("%s: cell %s of %s is in neither Liberty nor LEF" % (netlist, instance.cell, instance.name))
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    fail("%s: pin %s of %s (%s) unknown" % (netlist, pin, instance.name, instance.cell))
                for index, net in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    if directions[pin] == "output":
                        if net in self.driver:
                            fail("%s: net %s has two drivers" % (netlist, net))
                        self.driver[net] = (instance, pin_name)
                    else:
                        self.loads[net].append((instance, pin_name))
            if cell is not None and not cell.sequential and all(cell.outputs.values()):
                self.combinational[instance.name] = instance
                key = instance.cell
                if key not in self.functions:
                    self.functions[key] = {pin: python_function(function, cell.inputs)
                                           for pin, function in cell.outputs.items()}
            else:
                self.sequential[instance.name] = instance
        self.order = self._topological()
        self.position = {name: index for index, name in enumerate(self.order)}

    def single(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            fail("pin %s of %s is not a single net" % (pin, instance.name))
        return bits[0]

    def _topological(self):
        order = []
        state = {}
        for name in self.combinational:
            if name in state:
                continue
            stack = [(name, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) == 2:
                    continue
                if state.get(current) == 1:
                    continue
                state[current] = 1
                stack.append((current, True))
                instance = self.combinational[current]
                for pin in self.cells[instance.cell].inputs:
                    for net in instance.pins.get(pin, []):
                        source = self.driver.get(net)
                        if source and source[0].name in self.combinational and state.get(source[0].name) != 2:
                            if state.get(source[0].name) == 1:
                                fail("combinational loop through %s" % source[0].name)
                            stack.append((source[0].name, False))
        return order

    def fanin_cells(self, net):
        source = self.driver.get(net)
        if source and source[0].name in self.combinational:
            instance = source[0]
            return instance, [bit for pin in self.cells[instance.cell].inputs for bit in instance.pins.get(pin, [])]
        return None, []


def evaluate(design, seed):
    generator = random.Random(seed)
    values = {}
    for net in list(design.driver) + list(design.loads):
        if net.startswith("1'b"):
            values[net] = MASK if net == "1'b1" else 0
    for net, (instance, _) in design.driver.items():
        if instance.name not in design.combinational:
            values[net] = generator.getrandbits(PATTERNS)
    for net in design.loads:
        if net not in design.driver and net not in values:
            values[net] = generator.getrandbits(PATTERNS)
    for name in design.order:
        evaluate_cell(design, design.combinational[name], values)
    return values


def evaluate_cell(design, instance, values, overlay=None):
    cell = design.cells[instance.cell]
    if overlay is None:
        inputs = {pin: values[instance.pins[pin][0]] for pin in cell.inputs if pin in instance.pins}
        target = values
    else:
        inputs = {}
        for pin in cell.inputs:
            if pin in instance.pins:
                net = instance.pins[pin][0]
                inputs[pin] = overlay[net] if net in overlay else values[net]
        target = overlay
    for pin, function in design.functions[instance.cell].items():
        if pin in instance.pins:
            target[instance.pins[pin][0]] = function(inputs)


# ---------------------------------------------------------------------------
# Enables
# ---------------------------------------------------------------------------

def backward_cone(design, net, limit=None):
    seen = set()
    stack = [(net, 0)]
    while stack:
        current, depth = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if limit is not None and depth >= limit:
            continue
        _, inputs = design.fanin_cells(current)
        for source in inputs:
            stack.append((source, depth + 1))
    return seen


def find_literals(design, values, candidates, excluded, side, hold):
    literals = []
    for net in sorted(candidates):
        if net not in values or net in excluded:
            continue
        for level in (0, 1):
            pattern = values[net] if level else ~values[net] & MASK
            if pattern and pattern != MASK:
                literals.append(((net, level), pattern))
    found = [((literal,), bin(pattern).count("1")) for literal, pattern in literals if not pattern & ~hold]
    if not found:
        # a hold that takes two nets, such as neither load nor clear
        near = set()
        for net in side:
            near |= backward_cone(design, net, 2)
        pairs = [(literal, pattern) for literal, pattern in literals if literal[0] in near]
        for first in range(len(pairs)):
            for second in range(first + 1, len(pairs)):
                if pairs[first][0][0] == pairs[second][0][0]:
                    continue
                pattern = pairs[first][1] & pairs[second][1]
                if pattern and not pattern & ~hold:
                    found.append(((pairs[first][0], pairs[second][0]), bin(pattern).count("1")))
    return found


def hold_analysis(design, flop, values):
    data = design.single(flop, "D")
    state = design.single(flop, "Q")
    cone = backward_cone(design, data)
    if state not in cone:
        return None
    dependent = {state}
    cells = []
    cone_cells = {}
    for net in cone:
        source = design.driver.get(net)
        if source and source[0].name in design.combinational:
            cone_cells[source[0].name] = source[0]
    for name in sorted(cone_cells, key=design.position.get):
        instance = cone_cells[name]
        outputs = [instance.pins[pin][0] for pin in design.cells[instance.cell].outputs if pin in instance.pins]
        inputs = [bit for pin in design.cells[instance.cell].inputs for bit in instance.pins.get(pin, [])]
        if any(net in dependent for net in inputs):
            dependent.update(outputs)
            cells.append(instance)
    results = []
    for forced in (0, MASK):
        local = {state: forced}
        for instance in cells:
            evaluate_cell(design, instance, values, local)
        results.append(local.get(data, values[data]))
    hold = ~results[0] & results[1] & MASK

    side = set()
    for instance in cells:
        for pin in design.cells[instance.cell].inputs:
            for net in instance.pins.get(pin, []):
                if net not in dependent:
                    side.add(net)
    candidates = set()
    for net in side:
        candidates |= backward_cone(design, net, SIDE_DEPTH)
    for own_state in (False, True):
        if own_state:
            # the enable reads the register itself, as a counter that stops
            hold = ~(values[data] ^ values[state]) & MASK
            candidates |= dependent
        found = find_literals(design, values, candidates, set() if own_state else dependent,
                              side | dependent if own_state else side, hold)
        if found:
            break
    return hold, found


def clock_roots(design, net, clock_ports):
    roots = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in clock_ports:
            roots.add(current)
            continue
        source = design.driver.get(current)
        if not source:
            continue
        instance = source[0]
        cell = design.cells.get(instance.cell)
        if cell is None:
            continue
        if instance.name in design.combinational:
            pins = cell.inputs
        elif cell.clock_gate:
            pins = ["CLK"]
        else:
            continue
        for pin in pins:
            stack.extend(instance.pins.get(pin, []))
    return roots


# ---------------------------------------------------------------------------
# RTL hierarchy
# ---------------------------------------------------------------------------

def rtl_modules(paths, top):
    children = defaultdict(dict)
    names = set()
    texts = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names.add(match.group(1))
            texts[match.group(1)] = match.group(2)
    for name, body in texts.items():
        for match in re.finditer(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", body):
            if match.group(1) in names:
                children[name][match.group(2)] = match.group(1)

    def module_of(path):
        current = top
        for part in path:
            instance = part.split("[")[0]
            if instance in children[current]:
                current = children[current][instance]
        return current

    return module_of


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def hold_text(literals):
    return " & ".join(("%s" if level else "!%s") % net for net, level in literals)


def enable_support(design, literals, register_names):
    signals = set()
    seen = set()
    stack = [net for net, _ in literals]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        instance, inputs = design.fanin_cells(net)
        if instance is not None:
            stack.extend(inputs)
            continue
        source = design.driver.get(net)
        if source is None:
            signals.add(re.sub(r"\[\d+\]$", "", net))
        elif source[0].name in register_names:
            signals.add(re.sub(r"\[\d+\]$", "", register_names[source[0].name]))
        else:
            signals.add("%s.%s" % (source[0].name, re.sub(r"\[\d+\]$", "", source[1])))
    return signals


def width_class(width):
    for low, high, label in ((1, 1, "1"), (2, 3, "2-3"), (4, 7, "4-7"), (8, 15, "8-15"),
                             (16, 63, "16-63"), (64, None, "64+")):
        if width >= low and (high is None or width <= high):
            return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--clocks", required=True,
                        help="comma list of clock ports, the one that names a domain first")
    parser.add_argument("--level", required=True)
    parser.add_argument("--flops-csv", required=True)
    parser.add_argument("--banks-csv", required=True)
    parser.add_argument("--monitor", required=True, help="SystemVerilog counters to write")
    parser.add_argument("--scopes", required=True,
                        help="comma list of the level's hierarchical paths in the testbench")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        macros = read_lef(arguments.lef)
        modules = read_verilog(arguments.netlist)
    except (ParseError, OSError) as error:
        fail(str(error))
    if arguments.level not in modules:
        fail("%s holds no module %s" % (arguments.netlist, arguments.level))
    module = modules[arguments.level]
    design = Design(arguments.netlist, module, cells, macros)
    clock_ports = set(arguments.clocks.split(","))
    for port in clock_ports:
        if port not in module.ports:
            fail("clock %s is no port of %s" % (port, arguments.level))
    module_of = rtl_modules(arguments.rtl, arguments.level)
    values = evaluate(design, arguments.seed)

    # flops and their hold conditions
    flops = []
    for instance in design.sequential.values():
        cell = cells.get(instance.cell)
        if cell is None or cell.clock_gate or "D" not in instance.pins or "Q" not in instance.pins:
            continue
        match = SUFFIX.match(instance.name)
        register, kind = (match.group(1), match.group(2)) if match else (instance.name, "kept")
        roots = clock_roots(design, design.single(instance, "CLK"), clock_ports)
        if not roots:
            fail("clock of %s traces to no clock port" % instance.name)
        flop = {"name": instance.name, "register": register, "kind": kind, "instance": instance,
                "clock": [port for port in arguments.clocks.split(",") if port in roots][0],
                "roots": "/".join(sorted(roots)), "candidates": []}
        if kind.startswith("DFFE"):
            result = hold_analysis(design, instance, values)
            if result is None:
                # D does not read Q: the enable was redundant and synthesis left no hold logic
                flop["absorbed"] = True
            elif not result[1]:
                fail("no enable traced for %s: no net or pair of nets selects hold" % instance.name)
            else:
                flop["hold"] = bin(result[0]).count("1")
                flop["candidates"] = result[1]
        elif kind.startswith("DFF_"):
            # a hold that synthesis kept inside the data logic, as in a saturating counter
            result = hold_analysis(design, instance, values)
            if result is not None and result[1]:
                best = max(sorted(result[1]), key=lambda item: (item[1], -len(item[0])))
                flop["data_hold"] = hold_text(best[0])
        flops.append(flop)

    # choose one enable for every bit of an RTL signal where one serves all
    def signal_of(register):
        return re.sub(r"\[\d+\]$", "", register)

    buses = defaultdict(list)
    for flop in flops:
        if flop["candidates"]:
            buses[(signal_of(flop["register"]), flop["clock"])].append(flop)
    for bits in buses.values():
        common = None
        for flop in bits:
            keys = {key for key, _ in flop["candidates"]}
            common = keys if common is None else common & keys
        if common:
            coverage = defaultdict(lambda: PATTERNS)
            for flop in bits:
                for key, count in flop["candidates"]:
                    if key in common:
                        coverage[key] = min(coverage[key], count)
            best = max(sorted(common), key=lambda key: (coverage[key], -len(key)))
            for flop in bits:
                flop["enable"] = best
        else:
            for flop in bits:
                flop["enable"] = max(sorted(flop["candidates"]), key=lambda item: (item[1], -len(item[0])))[0]
        for flop in bits:
            count = dict(flop["candidates"])[flop["enable"]]
            flop["exact"] = count == flop["hold"]

    # nets of one function are one enable
    classes = {}
    for flop in flops:
        if "enable" not in flop:
            continue
        hold = MASK
        for net, level in flop["enable"]:
            hold &= values[net] if level else ~values[net] & MASK
        key = (hold, flop["clock"], design.single(flop["instance"], "CLK"))
        if key not in classes:
            classes[key] = {"enable": flop["enable"], "clock": flop["clock"], "flops": []}
        classes[key]["flops"].append(flop)
    banks = sorted(classes.values(), key=lambda bank: (-len(bank["flops"]), bank["enable"]))
    for number, bank in enumerate(banks):
        bank["id"] = "%s_e%03d" % (arguments.level, number)
        for flop in bank["flops"]:
            flop["bank"] = bank["id"]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.flops_csv)), exist_ok=True)
    with open(arguments.flops_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "flop", "register", "rtl_module", "kind", "clock", "clock_roots", "bank",
                         "hold_when", "exact", "hold_in_data_logic"])
        for flop in sorted(flops, key=lambda flop: flop["name"]):
            path = flop["register"].split(".")[:-1]
            writer.writerow([arguments.level, flop["name"], flop["register"],
                             module_of(path), flop["kind"], flop["clock"], flop["roots"], flop.get("bank", ""),
                             "no hold logic" if flop.get("absorbed") else hold_text(flop.get("enable", ())),
                             flop.get("exact", ""), flop.get("data_hold", "")])

    register_names = {flop["name"]: flop["register"] for flop in flops}
    with open(arguments.banks_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "bank", "hold_when", "clock", "width", "width_class",
                         "exact_bits", "rtl_modules", "signals", "enable_reads"])
        for bank in banks:
            signals = defaultdict(int)
            module_names = set()
            for flop in bank["flops"]:
                signals[signal_of(flop["register"])] += 1
                module_names.add(module_of(flop["register"].split(".")[:-1]))
            writer.writerow([arguments.level, bank["id"], hold_text(bank["enable"]), bank["clock"],
                             len(bank["flops"]), width_class(len(bank["flops"])),
                             sum(1 for flop in bank["flops"] if flop["exact"]),
                             " ".join(sorted(module_names)),
                             " ".join("%s(%d)" % item for item in sorted(signals.items())),
                             " ".join(sorted(enable_support(design, bank["enable"], register_names)))])

    write_monitor(arguments, design, banks, flops, clock_ports)
    enabled = sum(1 for flop in flops if "enable" in flop)
    print("%s: %d flops, %d with a load enable in %d banks, %d banks not exact, "
          "%d more flops hold through their data logic" % (
              arguments.level, len(flops), enabled, len(banks),
              sum(1 for bank in banks if not all(flop["exact"] for flop in bank["flops"])),
              sum(1 for flop in flops if "data_hold" in flop)))


# ---------------------------------------------------------------------------
# Counters for the RTL simulation
# ---------------------------------------------------------------------------

def write_monitor(arguments, design, banks, flops, clock_ports):
    register_of = {flop["instance"].name: flop for flop in flops}
    scopes = arguments.scopes.split(",")
    lines = ["// Generated by analysis/enable_banks.py from %s" % os.path.basename(arguments.netlist),
             "module %s_enable_counters;" % arguments.level, "",
             "  // counted from 200 ns after the first release of the core reset",
             "  bit window = 1'b0;",
             "  initial begin",
             "    wait (daq_top_tb.rst_core_n === 1'b0);",
             "    wait (daq_top_tb.rst_core_n === 1'b1);",
             "    #200ns;",
             "    window = 1'b1;",
             "  end", ""]

    needed = []
    seen = set()
    for bank in banks:
        stack = [(net, False) for net, _ in bank["enable"]]
        while stack:
            net, done = stack.pop()
            if done:
                needed.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            _, inputs = design.fanin_cells(net)
            stack.extend((source, False) for source in inputs if source not in seen)

    ports = set()
    for port in design.module.ports:
        bits = design.module.widths.get(port)
        ports.update([port] if bits is None else ["%s[%d]" % (port, bit) for bit in bits])

    # A register that resets to one is held inverted in a flop that resets to zero
    def leaf_reference(net, scope):
        if net.startswith("1'b"):
            return net
        if net in ports:
            return "%s.%s" % (scope, net)
        instance, pin = design.driver[net]
        flop = register_of.get(instance.name)
        if flop is not None and flop["kind"] != "kept" and pin == "Q":
            inverted = re.search(r"[PN][PN]1[PN]?$", flop["kind"])
            return "%s%s.%s" % ("~" if inverted else "", scope, flop["register"])
        return "%s.%s.%s" % (scope, instance.name, pin)

    identifier = {net: "n%d" % number for number, net in enumerate(needed)}

    # The duty counts the cycles of the clock ahead of any clock gate, which
    # at the top is the mux output, not the port
    def ungated(net):
        source = design.driver.get(net)
        while source and source[0].cell in design.cells and design.cells[source[0].cell].clock_gate:
            net = design.single(source[0], "CLK")
            source = design.driver.get(net)
        return net

    base_of = {bank["id"]: ungated(design.single(bank["flops"][0]["instance"], "CLK")) for bank in banks}
    bases = sorted(set(base_of.values()))
    for index, scope in enumerate(scopes):
        lines.append("  // %s" % scope)
        lines.append("  int unsigned loads_%d [%d];" % (index, len(banks)))
        lines.append("  int unsigned edges_%d [%d];" % (index, len(clock_ports)))
        lines.append("  int unsigned breaches_%d [%d];" % (index, len(banks)))
        lines.append("  bit held_%d [%d];" % (index, len(banks)))
        for number, bank in enumerate(banks):
            lines.append("  logic [%d:0] before_%d_%d;" % (len(bank["flops"]) - 1, index, number))
        for net in needed:
            name = "s%d_%s" % (index, identifier[net])
            instance, _ = design.fanin_cells(net)
            if instance is None:
                lines.append("  wire %s = %s;" % (name, leaf_reference(net, scope)))
            else:
                cell = design.cells[instance.cell]
                output = [pin for pin in cell.outputs if instance.pins.get(pin, [None])[0] == net][0]
                nets = {pin: "s%d_%s" % (index, identifier[instance.pins[pin][0]]) for pin in cell.inputs}
                lines.append("  wire %s = %s;" % (name, verilog_function(cell.outputs[output], cell.inputs, nets)))
        clocks = defaultdict(list)
        for number, bank in enumerate(banks):
            flop = bank["flops"][0]
            clock_net = design.single(flop["instance"], "CLK")
            clocks[leaf_reference(clock_net, scope)].append((number, bank))
        for reference, members in sorted(clocks.items()):
            lines.append("  always @(posedge %s) if (window) begin" % reference)
            for number, bank in members:
                hold = " && ".join("s%d_%s == 1'b%d" % (index, identifier[net], level)
                                   for net, level in bank["enable"])
                state = "{%s}" % ", ".join("%s.%s" % (scope, flop["register"]) for flop in bank["flops"])
                lines.append("    if (held_%d[%d] && %s != before_%d_%d) breaches_%d[%d] += 1;" % (
                    index, number, state, index, number, index, number))
                lines.append("    held_%d[%d] = %s;" % (index, number, hold))
                lines.append("    before_%d_%d = %s;" % (index, number, state))
                lines.append("    loads_%d[%d] += !(%s);" % (index, number, hold))
            lines.append("  end")
        for number, port in enumerate(sorted(clock_ports)):
            lines.append("  always @(posedge %s.%s) if (window) edges_%d[%d] += 1;" % (
                scope, port, index, number))
        lines.append("  int unsigned cycles_%d [%d];" % (index, len(bases)))
        for number, base in enumerate(bases):
            lines.append("  always @(posedge %s) if (window) cycles_%d[%d] += 1;" % (
                leaf_reference(base, scope), index, number))
        lines.append("")

    lines.append("  string path;")
    lines.append("  int handle;")
    lines.append("  final begin")
    lines.append("    if (!$value$plusargs(\"enable_counts=%s\", path)) path = \"enable_counts.txt\";")
    lines.append("    handle = $fopen(path, \"a\");")
    for index, scope in enumerate(scopes):
        for number, port in enumerate(sorted(clock_ports)):
            lines.append("    $fdisplay(handle, \"CLOCK %s %s %s %%0d\", edges_%d[%d]);" % (
                arguments.level, scope, port, index, number))
        for number, bank in enumerate(banks):
            lines.append("    $fdisplay(handle, \"LOADS %s %s %s %%0d %%0d %%0d\", loads_%d[%d], breaches_%d[%d], "
                         "cycles_%d[%d]);" % (arguments.level, scope, bank["id"], index, number, index, number,
                                              index, bases.index(base_of[bank["id"]])))
    lines.append("    $fclose(handle);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.monitor, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
