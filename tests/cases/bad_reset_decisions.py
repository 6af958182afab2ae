#!/usr/bin/env python3
# ===========================================================================
# bad_reset_decisions.py : queue and rate decisions off their own registers
# ===========================================================================

import re
import sys

# The queue's copies of the command bits are read from the command register
# that the transmit reset clears at once
COPIES = {"u_fast_command.command_copy[%d]" % bit: "u_fast_command.fc_data_sampled[%d]" % (13 + bit)
          for bit in range(3)}

# Registers that alone take a decision, or hold its data for one edge, in
# the repaired RTL
DECIDING = [r"u_fast_command\.word_taken", r"u_fast_command\.taken_\w+\[\d+\]", r"u_rate_control\.drained"]
OUTPUTS = ("Q", "Q_N", "X", "Y", "GCLK")


def spelled(net):
    return net + " " if net.startswith("\\") else net


def flop_pins(text, register):
    flop = re.search(r"\\" + re.escape(register) + r"\$\S+\s*\((.*?)\);", text, re.DOTALL)
    return dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", flop.group(1))) if flop else {}


def move_readers(text, net, target):
    reader = re.compile(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)")
    count = 0

    def rewire(found):
        nonlocal count
        if found.group(1) in OUTPUTS:
            return found.group(0)
        count += 1
        return ".%s(%s)" % (found.group(1), spelled(target))

    return reader.sub(rewire, text), count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_reset_decisions.py NETLIST.v COPY.v")
    source, copy = sys.argv[1:]

    with open(source) as netlist:
        text = netlist.read()

    for register, original in COPIES.items():
        pins, source_pins = flop_pins(text, register), flop_pins(text, original)
        if "Q" not in pins or "Q" not in source_pins:
            sys.exit("bad_reset_decisions.py: no flop of %s or %s in %s" % (register, original, source))
        text, count = move_readers(text, pins["Q"], source_pins["Q"])
        print("bad_reset_decisions.py: %d readers of %s moved to %s" % (count, register, original))

    # Every reader of a deciding register takes the register's input
    # instead, so that the queue's write side and the rate control's state,
    # select and switch gate decide on the command register and on ro_valid
    # at the same edge, as in release 1.4
    for pattern in DECIDING:
        registers = sorted(set(re.findall(r"\\(" + pattern + r")\$", text)))
        if not registers:
            sys.exit("bad_reset_decisions.py: no flop matches %s in %s" % (pattern, source))
        total = 0
        for register in registers:
            pins = flop_pins(text, register)
            if "D" not in pins or "Q" not in pins:
                sys.exit("bad_reset_decisions.py: no flop of %s in %s" % (register, source))
            text, count = move_readers(text, pins["Q"], pins["D"])
            total += count
        if total == 0:
            sys.exit("bad_reset_decisions.py: %s drives no cell in %s" % (pattern, source))
        print("bad_reset_decisions.py: %d readers of %d registers %s moved to their inputs" % (total, len(registers), pattern))

    with open(copy, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
