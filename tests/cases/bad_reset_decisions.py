#!/usr/bin/env python3
# ===========================================================================
# bad_reset_decisions.py : queue and rate decisions off their own registers
# ===========================================================================

import re
import sys

# Registers that alone take a decision in the repaired RTL
DECIDING = ("u_fast_command.l1a_taken", "u_rate_control.drained")
OUTPUTS = ("Q", "Q_N", "X", "Y", "GCLK")


def spelled(net):
    return net + " " if net.startswith("\\") else net


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_reset_decisions.py NETLIST.v COPY.v")
    source, copy = sys.argv[1:]

    with open(source) as netlist:
        text = netlist.read()

    # Every reader of the deciding register takes the register's input
    # instead, so that the queue's write side and the rate control's state,
    # select and switch gate decide on the decode and on ro_valid at the same
    # edge, as in release 1.4
    for register in DECIDING:
        flop = re.search(r"\\" + re.escape(register) + r"\$\S+\s*\((.*?)\);", text, re.DOTALL)
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", flop.group(1))) if flop else {}
        if "D" not in pins or "Q" not in pins:
            sys.exit("bad_reset_decisions.py: no flop of %s in %s" % (register, source))
        reader = re.compile(r"\.(\w+)\(\s*" + re.escape(pins["Q"]) + r"\s*\)")
        count = 0

        def rewire(found):
            nonlocal count
            if found.group(1) in OUTPUTS:
                return found.group(0)
            count += 1
            return ".%s(%s)" % (found.group(1), spelled(pins["D"]))

        text = reader.sub(rewire, text)
        if count == 0:
            sys.exit("bad_reset_decisions.py: %s drives no cell in %s" % (register, source))
        print("bad_reset_decisions.py: %d readers of %s moved to its input %s" % (count, register, pins["D"]))

    with open(copy, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
