#!/usr/bin/env python3
# ===========================================================================
# reset_spread.py : netlist copy with a delay on every reset pin
# ===========================================================================

import re
import sys

LINKS = ("a", "b")
FRAME_BITS = 126


def escaped(name):
    return "\\" + name + " "


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: reset_spread.py NETLIST.v COPY.v PROBES.svh")
    source, copy, probes = sys.argv[1:]

    with open(source) as netlist:
        text = netlist.read()

    # Each asynchronous reset or set pin gets a net of its own, driven from
    # the original net through a delay element of the bench
    pin = re.compile(r"\.(RESET_B|SET_B)\(([^()]*)\)")
    sources = []

    def rewire(found):
        net = found.group(2).strip()
        sources.append(net)
        return ".%s(reset_spread_%d)" % (found.group(1), len(sources) - 1)

    if "reset_spread_" in text:
        sys.exit("reset_spread.py: " + source + " already uses the name reset_spread_")
    text = pin.sub(rewire, text)
    if not sources:
        sys.exit("reset_spread.py: no RESET_B or SET_B pin in " + source)

    end = text.rfind("endmodule")
    if end < 0:
        sys.exit("reset_spread.py: no endmodule in " + source)
    added = []
    for index, net in enumerate(sources):
        added.append("  wire reset_spread_%d;\n" % index)
        added.append("  reset_spread #(.INDEX(%d)) u_reset_spread_%d (.source(%s), .delayed(reset_spread_%d));\n"
                     % (index, index, net, index))
    text = text[:end] + "".join(added) + text[end:]

    with open(copy, "w") as netlist:
        netlist.write(text)

    # Crossing registers of both links, by the names that synthesis keeps
    declared = set(re.findall(r"^\s*wire\s+\\(\S+)\s*;", text, re.MULTILINE))
    lines = []
    for number, link in enumerate(LINKS):
        for register, width in (("crossing_toggle", 0), ("crossing_toggle_seen", 0),
                                ("crossing_valid", 0), ("crossing_frame", FRAME_BITS)):
            if width:
                names = ["u_link_%s.%s[%d]" % (link, register, bit) for bit in reversed(range(width))]
            else:
                names = ["u_link_%s.%s" % (link, register)]
            missing = [name for name in names if name not in declared]
            if missing:
                sys.exit("reset_spread.py: %s not in %s" % (missing[0], source))
            bits = ", ".join("dut." + escaped(name) for name in names)
            lines.append("assign probe_%s[%d] = {%s};\n" % (register, number, bits))

    with open(probes, "w") as include:
        include.writelines(lines)
    print("reset spread: %d reset pins on %d nets, probes of links %s"
          % (len(sources), len(set(sources)), " and ".join(LINKS)))


if __name__ == "__main__":
    main()
