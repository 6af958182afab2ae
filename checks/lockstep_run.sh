#!/bin/sh
# ===========================================================================
# lockstep_run.sh : one bench run of both releases in lockstep
# ===========================================================================
#
# lockstep_run.sh WORK FILE_LIST PORTS PLUSARG
# Writes WORK/NAME.log and WORK/NAME.rpt, NAME being the test of PLUSARG,
# and exits with the report's status.

work=$1
list=$2
ports=$3
plusarg=$4
run=${plusarg#+test=}

mkdir -p "$work"
start=$(date +%s.%N)
timeout "${LOCKSTEP_TIMEOUT:-900}" "${LOCKSTEP_SIM:-tools/lockstep_sim.sh}" "$list" daq_top_tb "$plusarg" \
    > "$work/$run.log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')

python3 checks/lockstep_report.py "$work/$run.log" "$ports" "$run" "$status" "$seconds" > "$work/$run.rpt"
