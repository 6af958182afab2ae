#!/usr/bin/env python3
# ===========================================================================
# vcd_activity.py : toggle rate and duty of each net from a dump
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("scope", help="dotted scope whose own nets are read")
parser.add_argument("end_ns", type=float, help="end of the window, which starts at 0")
parser.add_argument("output")
args = parser.parse_args()


def fail(message):
    sys.exit(f"vcd_activity.py: {message}")


scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
wanted = args.scope.split(".")

# ---------------------------------------------------------------------------
# Header
# ---------------------------------------------------------------------------

# Each code maps to the bit names it carries, most significant first
codes = {}
scopes = []
tick_ns = None
try:
    vcd = open(args.vcd, "rb")
except OSError:
    fail(f"no dump {args.vcd}")
header = []
for raw in vcd:
    line = raw.decode("ascii", "replace")
    header.append(line)
    if "$enddefinitions" in line:
        break
else:
    fail(f"{args.vcd} has no end of definitions")

words = " ".join(header).split()
position = 0
while position < len(words):
    word = words[position]
    if word == "$timescale":
        text = ""
        position += 1
        while words[position] != "$end":
            text += words[position]
            position += 1
        match = re.fullmatch(r"(\d+)([munpf]?s)", text)
        if not match:
            fail(f"timescale {text} not understood")
        tick_ns = int(match.group(1)) * scale[match.group(2)]
    elif word == "$scope":
        scopes.append(words[position + 2])
        position += 3
    elif word == "$upscope":
        scopes.pop()
        position += 1
    elif word == "$var":
        end = words.index("$end", position)
        width, code, name = int(words[position + 2]), words[position + 3], words[position + 4]
        rest = words[position + 5:end]
        position = end
        if scopes != wanted:
            continue
        name = name.lstrip("\\")
        if width == 1:
            bits = [name + "".join(rest)]
        else:
            match = re.fullmatch(r"\[(\d+):(\d+)\]", "".join(rest))
            if not match:
                fail(f"range of {name} not understood")
            msb, lsb = int(match.group(1)), int(match.group(2))
            step = -1 if msb >= lsb else 1
            bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            if len(bits) != width:
                fail(f"width of {name} does not match its range")
        codes.setdefault(code, []).append(bits)
    position += 1

if tick_ns is None:
    fail(f"{args.vcd} gives no timescale")
if not codes:
    fail(f"{args.vcd} holds no nets in scope {args.scope}")

# ---------------------------------------------------------------------------
# Value changes
# ---------------------------------------------------------------------------

# A value counts once time has moved on, so that several steps within one
# instant make no transition. Unknown and floating values count neither as
# high nor as a transition.
end_tick = args.end_ns / tick_ns
width = {code: len(lists[0]) for code, lists in codes.items()}
settled = {code: "x" * width[code] for code in codes}
since = {code: 0.0 for code in codes}
toggles = {code: [0] * width[code] for code in codes}
high = {code: [0.0] * width[code] for code in codes}
latest = {}
now = 0.0
last_time = 0.0


def settle(time):
    within = min(time, end_tick)
    counted = time <= end_tick
    for code, value in latest.items():
        old = settled[code]
        if value == old:
            continue
        counts = toggles[code]
        highs = high[code]
        start = since[code]
        for bit in range(width[code]):
            if old[bit] == "1":
                highs[bit] += within - start
            if counted and old[bit] != value[bit] and old[bit] in "01" and value[bit] in "01":
                counts[bit] += 1
        settled[code] = value
        since[code] = within
    latest.clear()


for number, raw in enumerate(vcd, len(header) + 1):
    if not raw.strip():
        continue
    first = raw[0:1]
    if first == b"#":
        time = int(raw[1:])
        if time < now:
            fail(f"line {number}: time runs back")
        if time != now:
            settle(now)
            now = time
            last_time = time
        continue
    if first in b"01xzXZ":
        code = raw[1:].strip().decode("ascii")
        if code in codes:
            latest[code] = first.decode("ascii").lower()
        continue
    if first in b"bB":
        fields = raw[1:].split()
        if len(fields) != 2:
            fail(f"line {number} not understood")
        code = fields[1].decode("ascii")
        if code in codes:
            bits = fields[0].decode("ascii").lower()
            size = width[code]
            fill = "x" if bits[0] in "xz" else "0"
            latest[code] = (fill * (size - len(bits)) + bits)[-size:]
        continue
    if first == b"$":
        continue
    if first in b"rR":
        continue
    fail(f"line {number} not understood")
settle(now)

if now * tick_ns < args.end_ns - 1.0:
    fail(f"the dump ends at {now * tick_ns:.3f} ns, before the window's end at {args.end_ns:.3f} ns")

# ---------------------------------------------------------------------------
# Rates
# ---------------------------------------------------------------------------

# Density in transitions per ns and duty as the share of the window spent
# high, for every bit of every name that shares a code
with open(args.output, "w") as output:
    output.write(f"# window 0 {args.end_ns:.3f} ns, scope {args.scope}\n")
    for code, lists in codes.items():
        value = settled[code]
        for bit in range(width[code]):
            if value[bit] == "1":
                high[code][bit] += end_tick - since[code]
        for bits in lists:
            for bit, name in enumerate(bits):
                density = toggles[code][bit] / args.end_ns
                duty = high[code][bit] / end_tick
                output.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
