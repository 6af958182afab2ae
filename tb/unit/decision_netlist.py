#!/usr/bin/env python3
# ===========================================================================
# decision_netlist.py : top netlist copy with cell and reset delays
# ===========================================================================

import random
import re
import sys

CELL_DELAY_PS = (12, 35)
ENTRIES = 4

# Registers that the bench reads, as (probe, register, width, entries)
REGISTERS = (
    ("write_pointer", "u_fast_command.queue_write_pointer", 3, 0),
    ("dropped", "u_fast_command.queue_dropped", 3, 0),
    ("entry_capture", "u_fast_command.queue_capture", 9, ENTRIES),
    ("entry_event", "u_fast_command.queue_event", 24, ENTRIES),
    ("entry_bx", "u_fast_command.queue_bx", 12, ENTRIES),
    ("rate_state", "u_rate_control.state", 2, 0),
    ("core_rate_half", "u_rate_control.core_rate_half", 1, 0),
    ("switch_bx", "u_rate_control.switch_bx", 9, 0),
)


# An escaped name ends at white space
def spelled(net):
    return net + " " if net.startswith("\\") else net


def cell_outputs(models):
    outputs = {}
    for found in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", models, re.MULTILINE | re.DOTALL):
        pins = set()
        for declared in re.findall(r"^\s*output\s+([^;]+);", found.group(2), re.MULTILINE):
            pins.update(pin.strip() for pin in declared.split(","))
        outputs[found.group(1)] = pins
    return outputs


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: decision_netlist.py NETLIST.v CELLS.v SEED COPY.v PROBES.svh")
    source, cells, seed, copy, probes = sys.argv[1:]

    with open(source) as netlist:
        text = netlist.read()
    with open(cells) as models:
        outputs = cell_outputs(models.read())
    if not outputs:
        sys.exit("decision_netlist.py: no cell models in " + cells)
    for prefix in ("cell_delay_", "reset_spread_"):
        if prefix in text:
            sys.exit("decision_netlist.py: %s already uses the name %s" % (source, prefix))

    # Instance blocks of kit cells, with each pin's net
    instance = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    generator = random.Random(int(seed))
    delays = []
    resets = []
    q_nets = {}
    unknown = set()

    def rewire(found):
        cell, name = found.group(2), found.group(3).lstrip("\\")
        if cell not in outputs:
            unknown.add(cell)
            return found.group(0)

        def connect(connection):
            port, net = connection.group(1), connection.group(2)
            if port == "Q":
                q_nets[name] = net
            if not net:
                return connection.group(0)
            if port in outputs[cell]:
                delays.append((net, generator.randint(*CELL_DELAY_PS)))
                return ".%s(cell_delay_%d)" % (port, len(delays) - 1)
            if port in ("RESET_B", "SET_B"):
                resets.append(net)
                return ".%s(reset_spread_%d)" % (port, len(resets) - 1)
            return connection.group(0)

        return found.group(1) + found.group(2) + " " + found.group(3) + " (" \
            + pin.sub(connect, found.group(4)) + ");"

    text = instance.sub(rewire, text)
    if unknown:
        sys.exit("decision_netlist.py: no model of %s" % ", ".join(sorted(unknown)))
    if not delays or not resets:
        sys.exit("decision_netlist.py: no cell outputs or reset pins in " + source)

    # Delay elements go into the top module, which ends the file, and their
    # nets ahead of its first wire
    end = text.rfind("endmodule")
    added = []
    for index, (net, delay) in enumerate(delays):
        added.append("  cell_delay #(.DELAY_PS(%d)) u_cell_delay_%d (.source(cell_delay_%d), .delayed(%s));\n"
                     % (delay, index, index, spelled(net)))
    for index, net in enumerate(resets):
        added.append("  reset_spread #(.INDEX(%d)) u_reset_spread_%d (.source(%s), .delayed(reset_spread_%d));\n"
                     % (index, index, spelled(net), index))
    text = text[:end] + "".join(added) + text[end:]
    first = re.search(r"^\s*wire\b", text[:end], re.MULTILINE)
    if not first:
        sys.exit("decision_netlist.py: no wire in the top module of " + source)
    nets = ["  wire cell_delay_%d;\n" % index for index in range(len(delays))]
    nets += ["  wire reset_spread_%d;\n" % index for index in range(len(resets))]
    text = text[:first.start()] + "\n" + "".join(nets) + text[first.start():]
    with open(copy, "w") as netlist:
        netlist.write(text)

    # Flops are found by the register name that synthesis gives them, with a
    # suffix for the flop type. Only flops that reset to 0 are taken, so
    # that Q holds the register's own value.
    flops = {}
    for name, net in q_nets.items():
        found = re.fullmatch(r"(.*)\$_DFFE?_PN0P?_", name)
        if found:
            flops[found.group(1)] = net

    def bits(register, width):
        names = [register] if width == 1 else ["%s[%d]" % (register, bit) for bit in reversed(range(width))]
        missing = [name for name in names if name not in flops]
        if missing:
            sys.exit("decision_netlist.py: no flop %s with reset value 0 in %s" % (missing[0], source))
        return "{" + ", ".join("dut." + spelled(flops[name]) for name in names) + "}"

    lines = []
    for probe, register, width, entries in REGISTERS:
        if entries:
            for entry in range(entries):
                lines.append("assign probe_%s[%d] = %s;\n" % (probe, entry, bits("%s[%d]" % (register, entry), width)))
        else:
            lines.append("assign probe_%s = %s;\n" % (probe, bits(register, width)))

    # Clock pin of the rate control's state flops
    clock = re.search(r"\\u_rate_control\.state\[0\]\S*\s*\((.*?)\);", text, re.DOTALL)
    clock = clock and re.search(r"\.CLK\(\s*([^()]*?)\s*\)", clock.group(1))
    if not clock:
        sys.exit("decision_netlist.py: no clock pin on u_rate_control.state[0] in " + source)
    lines.append("assign probe_core_clock = dut.%s;\n" % spelled(clock.group(1)))
    lines.append("assign probe_bx_count = {%s};\n"
                 % ", ".join("dut." + spelled("\\u_markers.bx_count[%d]" % bit) for bit in reversed(range(9))))

    with open(probes, "w") as include:
        include.writelines(lines)
    print("decision netlist: %d cell outputs delayed, %d reset pins spread, %d flops probed"
          % (len(delays), len(resets), sum(line.count("dut.") for line in lines)))


if __name__ == "__main__":
    main()
