#!/bin/sh
# ===========================================================================
# scan_shift.sh : scan shift simulation of one routed level
# ===========================================================================
#
# scan_shift.sh TOP CHAINS WORK NETLIST...
# CELL_LIB, SCAN_MODELS and SCAN_SIM come from the environment. Exits 0 when
# every chain passes, 1 when a chain fails, and 2 when the simulation cannot
# run or does not report all eight chains.

top=$1
chains=$2
work=$3
shift 3

rm -rf "$work"
mkdir -p "$work"

# Chain lengths
if ! python3 checks/scan_shift.py --top "$top" --chains "$chains" --liberty "$CELL_LIB" \
        --include "$work/scan_chains.svh" "$@" > "$work/lengths.rpt" 2>&1; then
    cat "$work/lengths.rpt"
    echo "$top: chain lengths could not be derived"
    exit 2
fi
cat "$work/lengths.rpt"

# Simulation
printf '%s\n' "+incdir+$work" $SCAN_MODELS "$@" checks/scan_shift.sv > "$work/files.f"
start=$(date +%s)
$SCAN_SIM "$work/files.f" scan_shift_tb > "$work/simulation.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Results
grep '^chain [0-9]' "$work/simulation.log" > "$work/scan_shift.rpt"
passed=$(grep -c ' PASS$' "$work/scan_shift.rpt")
failed=$(grep -c ' FAIL$' "$work/scan_shift.rpt")
echo "$top: $passed of 8 chains pass, simulation $seconds s, exit status $status" >> "$work/scan_shift.rpt"
cat "$work/scan_shift.rpt"

if [ $((passed + failed)) -ne 8 ]; then
    tail -20 "$work/simulation.log"
    exit 2
fi
if [ "$failed" -ne 0 ]; then
    exit 1
fi
if [ "$status" -ne 0 ]; then
    tail -20 "$work/simulation.log"
    exit 2
fi
exit 0
