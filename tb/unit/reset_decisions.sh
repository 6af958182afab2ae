#!/bin/sh
# ===========================================================================
# reset_decisions.sh : reset-decision bench, one simulation per spread
# ===========================================================================
#
# reset_decisions.sh NETLIST WORK [PLUSARG...]
# Takes RESET_SIM, SPREADS, JOBS, SEED, LIMIT_S, CELLS, MODELS and BENCH
# from the environment. Prints every report line, and one line per spread
# for the simulation's exit status and time. Exits 1 unless every spread's
# report is whole and passes.

netlist=$1
work=$2
shift 2

line() {
    printf '%-44s %-58s %s\n' "$1" "$2" "$3"
}

mkdir -p "$work"
rm -f "$work"/spread_*
start=$(date +%s)

# Netlist copy and probes
if ! python3 tb/unit/decision_netlist.py "$netlist" "$CELLS" "$SEED" "$work/netlist.v" \
        "$work/decision_probes.svh" > "$work/netlist.log" 2>&1; then
    cat "$work/netlist.log"
    line "reset decisions netlist" "no netlist copy from $netlist" FAIL
    exit 1
fi
# shellcheck disable=SC2086
printf '%s\n' "+incdir+$work" "$work/netlist.v" $MODELS $BENCH > "$work/files.f"

# Spreads side by side, JOBS at a time, each on one thread
run_spread() {
    spread=$1
    shift
    begin=$(date +%s)
    timeout "$LIMIT_S" env SIM_THREADS=1 "$RESET_SIM" "$work/files.f" reset_decision_tb \
        "+report=$work/spread_$spread.rpt" "+spread_ps=$spread" "+spread_seed=$SEED" +spread_fixed "$@" \
        > "$work/spread_$spread.log" 2>&1
    echo "$? $(( $(date +%s) - begin ))" > "$work/spread_$spread.status"
}

running=0
for spread in $SPREADS; do
    run_spread "$spread" "$@" &
    running=$((running + 1))
    if [ "$running" -ge "$JOBS" ]; then
        wait
        running=0
    fi
done
wait

# A spread passes only with its closing line and exit status 0
status=0
for spread in $SPREADS; do
    report=$work/spread_$spread.rpt
    read -r code seconds < "$work/spread_$spread.status" || { code=1; seconds=0; }
    figure="exit status $code, $seconds s"
    [ "$code" -eq 124 ] && figure="$figure, stopped at the limit"
    if grep -q "^reset decisions, spread" "$report" 2>/dev/null; then
        cat "$report"
    else
        tail -20 "$work/spread_$spread.log"
        figure="$figure, no closing line"
        code=1
    fi
    if [ "$code" -eq 0 ]; then
        line "spread $spread ps simulation" "$figure" PASS
    else
        line "spread $spread ps simulation" "$figure" FAIL
        status=1
    fi
done
line "reset decisions, all spreads" "$(( $(date +%s) - start )) s on $JOBS jobs" "$([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
