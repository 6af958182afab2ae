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
# violations.txt is one timing-check violation: instance, check and limit
# in ps.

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

# Timing-check limits in ps, from the run's own unit
touch "$work/timing_checks.txt"
unit=$(sed -n 's/^\[tchk\] timing checks (.*unit \([0-9]*[munpf]*s\)).*/\1/p' "$work/simulation.log")
python3 -c '
import sys

scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
unit = sys.argv[2]
digits = unit.rstrip("munpfs")
ps = int(digits or 1) * scale[unit[len(digits):]]
for line in open(sys.argv[1]):
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 8 or fields[0] == "t":
        continue
    print(fields[1], fields[3].lstrip("$"), f"{int(fields[6]) * ps:.1f}")
' "$work/timing_checks.txt" "${unit:-1ps}" > "$work/violations.txt"

exit $status
