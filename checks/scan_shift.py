#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : chain lengths for the scan shift testbench
# ===========================================================================

import argparse
import re
import sys

CHAINS = 8


class SetupError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

BRACE = re.compile(r"[{}]")


def liberty_groups(text, kind):
    """Yield (name, body) of every group of one kind, such as cell or pin."""
    for found in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        depth = 1
        position = found.end()
        while depth:
            brace = BRACE.search(text, position)
            if brace is None:
                raise SetupError("unbalanced Liberty group " + found.group(1))
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield found.group(1), text[found.end():position - 1]


def liberty_attribute(body, name):
    found = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return found.group(1).strip() if found else None


def read_liberty(path):
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.DOTALL)

    cells = {}
    for cell_name, body in liberty_groups(text, "cell"):
        cell = {"outputs": {}, "clock": None, "enable": None, "gate": None}
        gate_clock = None
        gate_output = None
        for pin_name, pin_body in liberty_groups(body, "pin"):
            if liberty_attribute(pin_body, "direction") == "output":
                cell["outputs"][pin_name] = liberty_attribute(pin_body, "function")
            if liberty_attribute(pin_body, "clock_gate_clock_pin") == "true":
                gate_clock = pin_name
            if liberty_attribute(pin_body, "clock_gate_out_pin") == "true":
                gate_output = pin_name
        if gate_clock and gate_output:
            cell["gate"] = (gate_clock, gate_output)
        for _, ff_body in liberty_groups(body, "ff"):
            cell["clock"] = liberty_attribute(ff_body, "clocked_on")
        for _, latch_body in liberty_groups(body, "latch"):
            cell["enable"] = liberty_attribute(latch_body, "enable")
        cells[cell_name] = cell
    return cells


def single_pin(expression):
    """(pin, inverted) of an expression of one pin, such as A, !(A) or !CLK."""
    if expression is None:
        return None
    text = expression.replace(" ", "")
    inverted = False
    while True:
        if text.startswith("(") and text.endswith(")"):
            text = text[1:-1]
        elif text.startswith("!"):
            inverted = not inverted
            text = text[1:]
        else:
            break
    if re.fullmatch(r"[A-Za-z_]\w*", text):
        return text, inverted
    return None


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def plain_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, expression):
        """Net bits of a connection, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_concatenation(expression[1:-1]):
                bits.extend(self.bits(part))
            return bits
        if expression.startswith("\\"):
            return [plain_name(expression)]
        if re.match(r"\d*'[bhdo]", expression):
            return ["constant"]
        found = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*\]", expression)
        if found:
            return ["%s[%s]" % found.groups()]
        if expression in self.ranges:
            high, low = self.ranges[expression]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (expression, bit) for bit in range(high, low + step, step)]
        return [expression]


def split_concatenation(text):
    parts = []
    current = ""
    escaped = False
    for character in text:
        if character == "\\":
            escaped = True
        elif escaped and character.isspace():
            escaped = False
        if character == "," and not escaped:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part for part in parts if part.strip()]


def read_netlist(path, modules):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)

    for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.DOTALL):
        module = Module(found.group(1))
        for statement in found.group(3).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement)
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = plain_name(name)
                    if high is not None:
                        module.ranges[name] = (int(high), int(low))
                    if kind == "input":
                        module.inputs.add(name)
                    elif kind == "output":
                        module.outputs.add(name)
            elif assignment:
                targets = module.bits(assignment.group(1))
                sources = module.bits(assignment.group(2))
                for target, source in zip(targets, sources):
                    module.aliases[target] = source
            else:
                instance = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement)
                if instance is None:
                    raise SetupError("%s: statement not understood: %s" % (path, statement[:80]))
                cell, name, body = instance.groups()
                connections = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\\\S+ )*)\)", body):
                    connections[pin.group(1)] = pin.group(2)
                module.instances[plain_name(name)] = (cell, connections)
        modules[module.name] = module


class Design:
    def __init__(self, top, modules, cells):
        self.top = top
        self.modules = modules
        self.cells = cells
        self.drivers = {name: self.find_drivers(module) for name, module in modules.items()}

    def find_drivers(self, module):
        drivers = {}
        for instance, (cell, connections) in module.instances.items():
            if cell in self.cells:
                outputs = self.cells[cell]["outputs"]
            elif cell in self.modules:
                outputs = self.modules[cell].outputs
            else:
                continue
            for pin in outputs:
                for net in module.bits(connections.get(pin, "")):
                    drivers[net] = (instance, pin)
        return drivers

    def resolve(self, name):
        """(hierarchy, instance) of a chain element, through partition instances."""
        hierarchy = []
        module = self.modules[self.top]
        while name not in module.instances:
            parts = name.split(".")
            for split in range(len(parts) - 1, 0, -1):
                prefix = ".".join(parts[:split])
                if prefix in module.instances and module.instances[prefix][0] in self.modules:
                    hierarchy.append(prefix)
                    module = self.modules[module.instances[prefix][0]]
                    name = ".".join(parts[split:])
                    break
            else:
                raise SetupError("no instance %s in the netlist" % name)
        return hierarchy, name

    def module_at(self, hierarchy):
        module = self.modules[self.top]
        for instance in hierarchy:
            module = self.modules[module.instances[instance][0]]
        return module

    def clock_root(self, hierarchy, instance, pin):
        """Root of the net on a pin, through buffers, inverters and clock gates,
        with the number of inversions on the way modulo 2."""
        hierarchy = list(hierarchy)
        module = self.module_at(hierarchy)
        net = module.bits(module.instances[instance][1].get(pin, ""))
        if len(net) != 1:
            raise SetupError("pin %s of %s is not connected" % (pin, ".".join(hierarchy + [instance])))
        net = net[0]
        inverted = False
        for _ in range(10000):
            if net in module.aliases:
                net = module.aliases[net]
                continue
            driver = self.drivers[module.name].get(net)
            if driver is None:
                port = net.split("[")[0]
                if port in module.inputs and hierarchy:
                    parent_instance = hierarchy.pop()
                    parent = self.module_at(hierarchy)
                    connections = parent.instances[parent_instance][1]
                    bit = int(net.split("[")[1][:-1]) if "[" in net else 0
                    bits = list(reversed(parent.bits(connections.get(port, ""))))
                    if bit >= len(bits):
                        raise SetupError("port %s of %s is not connected" % (net, parent_instance))
                    net = bits[bit]
                    module = parent
                    continue
                return ".".join(hierarchy + [net]), inverted
            driver_instance, driver_pin = driver
            cell = self.cells.get(module.instances[driver_instance][0])
            if cell is None:
                return ".".join(hierarchy + [driver_instance, driver_pin]), inverted
            connections = module.instances[driver_instance][1]
            passing = single_pin(cell["outputs"].get(driver_pin))
            if cell["gate"] and cell["gate"][1] == driver_pin:
                passing = (cell["gate"][0], False)
            if passing is None or passing[0] not in connections:
                return ".".join(hierarchy + [driver_instance, driver_pin]), inverted
            inverted ^= passing[1]
            net = module.bits(connections[passing[0]])[0]
        raise SetupError("clock trace from %s does not end" % instance)


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                               "flops": int(words[5]), "elements": []})
            elif words[0] in ("flop", "lockup") and chains:
                chains[-1]["elements"].append((words[0], words[1], words[2].replace("\\", "")))
            else:
                raise SetupError("%s: line not understood: %s" % (path, line.rstrip()))
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        raise SetupError("%s: expected chains 0 to %d" % (path, CHAINS - 1))
    for chain in chains:
        index = chain["index"]
        if chain["scan_in"] != "scan_in[%d]" % index or chain["scan_out"] != "scan_out[%d]" % index:
            raise SetupError("chain %d runs from %s to %s" % (index, chain["scan_in"], chain["scan_out"]))
    return chains


def check_lockup_phase(design, previous, lockup):
    """Raise unless the lockup is closed while the flop before it launches."""
    flop_path, flop = design.resolve(previous)
    latch_path, latch = design.resolve(lockup)
    flop_cell = design.cells.get(design.module_at(flop_path).instances[flop][0])
    latch_cell = design.cells.get(design.module_at(latch_path).instances[latch][0])
    if flop_cell is None or single_pin(flop_cell["clock"]) is None:
        raise SetupError("%s before lockup %s is not a flop of the library" % (previous, lockup))
    if latch_cell is None or single_pin(latch_cell["enable"]) is None:
        raise SetupError("lockup %s is not a latch of the library" % lockup)

    clock_pin, clock_inverted = single_pin(flop_cell["clock"])
    enable_pin, enable_inverted = single_pin(latch_cell["enable"])
    flop_root, flop_parity = design.clock_root(flop_path, flop, clock_pin)
    latch_root, latch_parity = design.clock_root(latch_path, latch, enable_pin)
    if flop_root != latch_root:
        raise SetupError("lockup %s is clocked from %s, the flop before it from %s"
                         % (lockup, latch_root, flop_root))

    # Root level after the flop's active edge, and the root level at which
    # the latch is transparent
    launch_level = 1 ^ clock_inverted ^ flop_parity
    transparent_level = (0 if enable_inverted else 1) ^ latch_parity
    if transparent_level == launch_level:
        raise SetupError("lockup %s is open while %s launches" % (lockup, previous))


def chain_lengths(design, chains):
    lengths = []
    for chain in chains:
        elements = chain["elements"]
        flops = sum(1 for kind, _, _ in elements if kind == "flop")
        if flops != chain["flops"]:
            raise SetupError("chain %d lists %d flops under a count of %d" % (chain["index"], flops, chain["flops"]))
        if not elements or elements[0][0] != "flop" or elements[-1][0] != "flop":
            raise SetupError("chain %d must begin and end on a flop" % chain["index"])

        # A lockup closed through the launching clock's high phase passes the
        # bit on at the falling edge, so it adds no shift cycle.
        lockups = 0
        for position, (kind, _, name) in enumerate(elements):
            if kind != "lockup":
                continue
            previous_kind, _, previous = elements[position - 1]
            if previous_kind != "flop":
                raise SetupError("lockup %s follows another lockup" % name)
            check_lockup_phase(design, previous, name)
            lockups += 1
        lengths.append((chain["index"], flops, lockups, flops))
    return lengths


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Chain lengths for the scan shift testbench.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--include", required=True, help="header written for the testbench")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        modules = {}
        for netlist in arguments.netlists:
            read_netlist(netlist, modules)
        if arguments.top not in modules:
            raise SetupError("no module %s in %s" % (arguments.top, " ".join(arguments.netlists)))
        design = Design(arguments.top, modules, cells)
        lengths = chain_lengths(design, read_chains(arguments.chains))
    except (OSError, SetupError) as error:
        sys.exit("scan_shift.py: %s" % error)

    print("%-6s %7s %8s %7s" % ("chain", "flops", "lockups", "length"))
    for index, flops, lockups, length in lengths:
        print("%-6d %7d %8d %7d" % (index, flops, lockups, length))

    with open(arguments.include, "w") as header:
        if arguments.top == "daq_top":
            header.write("`define SCAN_LEVEL_TOP\n")
        header.write("`define SCAN_LENGTHS '{%s}\n" % ", ".join(str(length) for _, _, _, length in lengths))


if __name__ == "__main__":
    main()
