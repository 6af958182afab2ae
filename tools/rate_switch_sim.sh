#!/bin/sh
# ===========================================================================
# rate_switch_sim.sh : simulator command line of the rate-switch check
# ===========================================================================
#
# rate_switch_sim.sh FILE_LIST WORK [top=NAME | sdf=SCOPE=FILE | +PLUSARG]...
# Four-state run with the cells' specify blocks and the maximum SDF values,
# the files read in the order given. Writes WORK/simulation.log,
# WORK/annotation.txt and WORK/violations.txt, and exits with the
# simulator's status.
#
# Each line of annotation.txt holds the counts of one SDF file: file, scope,
# cells matched, cells in the file, not found, type mismatches, wires in the
# file, wires applied, wires unresolved, parse errors, constructs skipped,
# instances fully annotated, annotatable instances, partly annotated, not
# annotated and path rows left at the model's value. A wire of zero delay
# into a port is neither applied nor unresolved. Each line of
# violations.txt is one timing-check violation: instance, check, limit and
# shortfall in ps, and time in ns. No violations.txt is written when the
# simulator's report is missing, cut short or not understood.

list=$1
work=$2
shift 2

tops=""
sdfs=""
plusargs=""
for arg in "$@"; do
    case $arg in
        top=*) tops="$tops --top ${arg#top=}" ;;
        sdf=*) sdfs="$sdfs -sdf max:${arg#sdf=}" ;;
        +*)    plusargs="$plusargs $arg" ;;
    esac
done

# A wire into a port of the annotated scope acts on that port. Timing
# checks are reported without turning the flops unknown, because the
# synchronizers sample asynchronous inputs.
# shellcheck disable=SC2086
poppy sim -f "$list" $tops $sdfs -sdf_port_wires --timescale 1ns/10ps --seed 1 \
    -tchk_report "$work/timing_checks.txt" \
    --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" $plusargs \
    > "$work/simulation.log" 2>&1
status=$?

sed -n 's/^\[sdf\] //p' "$work/simulation.log" | python3 -c '
import re
import sys

counts = [
    r"scope ([^)]+)\)",
    r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
    r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
    r"parse errors (\d+)",
    r"skipped constructs (\d+)",
    r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not, (\d+) path rows",
]
for line in sys.stdin:
    fields = [line.split()[0]]
    for pattern in counts:
        match = re.search(pattern, line)
        fields += match.groups() if match else ["?"] * re.compile(pattern).groups
    print(" ".join(fields))
' > "$work/annotation.txt"

# Timing-check violations in ps, from the run's own unit. The summary line
# gives the count that the report must hold.
rm -f "$work/violations.txt"
summary=$(sed -n 's/^\[tchk\] timing checks (.*unit \([0-9]*[munpf]*s\)): \([0-9]*\) violation.*/\1 \2/p' "$work/simulation.log")
python3 -c '
import sys

report, summary, violations = sys.argv[1:]
scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
header = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
if len(summary.split()) != 2:
    sys.exit("rate_switch_sim.sh: no timing-check summary in the simulation log")
unit, count = summary.split()
digits = unit.rstrip("munpfs")
ps = int(digits or 1) * scale[unit[len(digits):]]
try:
    lines = open(report).read().splitlines()
except OSError:
    sys.exit(f"rate_switch_sim.sh: no timing-check report {report}")
if not lines or lines[0].split("\t") != header:
    sys.exit(f"rate_switch_sim.sh: {report} does not start with its header")
rows = []
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != len(header) or not all(fields[column].isdigit() for column in (0, 6, 7)):
        sys.exit(f"rate_switch_sim.sh: line {number} of {report} not understood")
    time, limit, short = (int(fields[column]) * ps for column in (0, 6, 7))
    check = fields[3].lstrip("$")
    rows.append(f"{fields[1]} {check} {limit:.1f} {short:.1f} {time / 1000:.4f}")
if len(rows) != int(count):
    sys.exit(f"rate_switch_sim.sh: {report} holds {len(rows)} violations, the log counts {count}")
with open(violations, "w") as output:
    output.writelines(row + "\n" for row in rows)
' "$work/timing_checks.txt" "$summary" "$work/violations.txt"

exit $status
