#!/bin/sh
# ===========================================================================
# rate_switch.sh : rate-switch netlist simulation at one corner
# ===========================================================================
#
# rate_switch.sh CORNER WORK TOP_SDF PARTITION_SDF LATENCY TOP_NETLIST PARTITION_NETLIST
# RATE_SWITCH_SIM, RATE_SWITCH_MODELS, BENCH_FILES, SRAM, SIM_TIMEOUT,
# FIRST_STAGES and SCAN_ENTRIES come from the environment. Exits 0 when
# every item passes, 1 when an item fails, and 2 when the simulation cannot
# run or ends without the monitor's report.

corner=$1
work=$2
top_sdf=$3
partition_sdf=$4
latency=$5
top_netlist=$6
partition_netlist=$7

report=$work/rate_switch.rpt
partitions="u_pair0 u_pair1 u_pair2 u_pair3"

line() {
    printf '%-44s %-58s %s\n' "$corner $1" "$2" "$3" >> "$report"
}

# A run that cannot start fails as one item
stop() {
    line simulation "not evaluated: $1" FAIL
    cat "$report"
    exit 2
}

rm -rf "$work"
mkdir -p "$work"
: > "$report"

for file in "$top_sdf" "$partition_sdf" "$latency" "$top_netlist" "$partition_netlist"; do
    [ -s "$file" ] || stop "$file is missing"
done

first_stages=${FIRST_STAGES:-checks/first_stages.txt}

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# The data pins of every listed flop are probed, so that the timing checks
# can tell which pin changed where limits of several pins are equal
python3 checks/pin_probes.py "$first_stages" --scan-entries "$SCAN_ENTRIES" --design daq_top_tb.dut \
    --netlists daq_top "$top_netlist" link_pair "$partition_netlist" \
    "$work/rate_switch_pins.sv" "$work/probed_pins.txt" > "$work/pin_probes.log" 2>&1 \
    || stop "$(tail -1 "$work/pin_probes.log")"

# shellcheck disable=SC2086
printf '%s\n' $RATE_SWITCH_MODELS "$partition_netlist" "$top_netlist" $BENCH_FILES \
    checks/rate_switch_monitor.sv "$work/rate_switch_pins.sv" > "$work/files.f"

# The clock ports lead the testbench by the block's mean clock latency
lead_ps=$(awk '{ printf "%d", $1 * 1000 + 0.5 }' "$latency")

# The partitions' files go first, because the top's file adds its wires
# into the partition pins to theirs
sdfs=""
for partition in $partitions; do
    sdfs="$sdfs sdf=daq_top_tb.dut.$partition=$partition_sdf"
done
sdfs="$sdfs sdf=daq_top_tb.dut=$top_sdf"

start=$(date +%s)
# shellcheck disable=SC2086
timeout "${SIM_TIMEOUT:-3600}" $RATE_SWITCH_SIM "$work/files.f" "$work" \
    top=daq_top_tb top=rate_switch_monitor top=rate_switch_pins $sdfs \
    +test=rate_switch +label="$corner" +report="$work/monitor.rpt" +lead_ps="$lead_ps" \
    +pin_changes="$work/pin_changes.txt"
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
    tail -20 "$work/simulation.log"
    stop "stopped after ${SIM_TIMEOUT:-3600} s"
fi
if [ ! -s "$work/monitor.rpt" ]; then
    tail -20 "$work/simulation.log"
    stop "exit status $status without a report after $seconds s"
fi

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------

# One line per annotated scope: file, scope, cells matched, cells in the
# file, not found, type mismatches, wires in the file, wires applied, wires
# unresolved, parse errors, constructs skipped, instances fully annotated,
# annotatable, partly annotated, not annotated and path rows at the models'
# value. A wire of zero delay into a port has nothing to apply.
for scope in $partitions daq_top; do
    name=daq_top_tb.dut.$scope
    [ "$scope" = daq_top ] && name=daq_top_tb.dut
    awk -v scope="$name" '$2 == scope' "$work/annotation.txt" > "$work/counts.txt"
    if [ ! -s "$work/counts.txt" ]; then
        line "delays in $scope" "no annotation reported" FAIL
        continue
    fi
    read -r file _ matched cells missing mismatched wires applied unresolved errors skipped _ < "$work/counts.txt"
    zero=$(awk '$1 == "(INTERCONNECT" && $3 !~ /\// {
        values = ""
        for (field = 4; field <= NF; field++)
            values = values $field
        if (values !~ /[1-9]/)
            count++
    } END { print count + 0 }' "$file")
    figure="$matched of $cells cells, $applied of $wires wires ($zero of zero delay)"
    if [ "$matched" = "$cells" ] && [ "$missing" = 0 ] && [ "$mismatched" = 0 ] && [ "$unresolved" = 0 ] \
            && [ "$errors" = 0 ] && [ "$skipped" = 0 ] && [ $((applied + zero)) -eq "$wires" ]; then
        line "delays in $scope" "$figure" PASS
    else
        line "delays in $scope" "$figure, $missing not found, $mismatched of other type, $unresolved unresolved, $errors errors, $skipped skipped" FAIL
    fi
done

# The top's scope counts the partitions' cells among its unannotated ones.
# The SRAM models' BIST clock path has no arc in the SDF, because that port
# is tied off, so each SRAM is annotated in part.
instances=$(echo $partitions | wc -w)
srams=$(( $(grep -c "^ *$SRAM " "$top_netlist") + instances * $(grep -c "^ *$SRAM " "$partition_netlist") ))
awk '
    $2 == "daq_top_tb.dut" { top_none = $15; top_partial = $14; total = $13 }
    $2 ~ /^daq_top_tb[.]dut[.]/ { inner += $13; none += $15; partial += $14 }
    END { printf "%d %d %d\n", top_none - inner + none, top_partial + partial, total }
' "$work/annotation.txt" > "$work/coverage.txt"
read -r without partly total < "$work/coverage.txt"
figure="$without of $total cells without delays, $partly in part ($srams SRAMs)"
if [ "$without" = 0 ] && [ "$partly" = "$srams" ] && [ "$total" -gt 0 ]; then
    line "cells without delays" "$figure" PASS
else
    line "cells without delays" "$figure" FAIL
fi

# ---------------------------------------------------------------------------
# Timing checks
# ---------------------------------------------------------------------------

# The first stage of a synchronizer may fail a check at the pin of its
# asynchronous input. A scan flop whose scan predecessor runs on a clock
# asynchronous to its own may fail setup and hold at SCD, because the kit's
# model checks SCD although scan_en is held low. A violation anywhere else
# fails. Where the limit of a violation fits several pins of a listed flop,
# it goes to the one pin that changed within the check, and stays open,
# which fails, when none or more than one did.
scopes="daq_top_tb.dut=$top_sdf"
for partition in $partitions; do
    scopes="$scopes daq_top_tb.dut.$partition=$partition_sdf"
done
# shellcheck disable=SC2086
python3 checks/timing_checks.py "$work/violations.txt" "$first_stages" --scan-entries "$SCAN_ENTRIES" \
    --design daq_top_tb.dut --pin-changes "$work/probed_pins.txt" "$work/pin_changes.txt" \
    --netlists daq_top "$top_netlist" link_pair "$partition_netlist" $scopes \
    > "$work/timing_checks.rpt" 2> "$work/timing_checks.err"
if [ $? -le 1 ] && [ -s "$work/timing_checks.rpt" ]; then
    tab=$(printf '\t')
    while IFS=$tab read -r item figure verdict; do
        line "$item" "$figure" "$verdict"
    done < "$work/timing_checks.rpt"
else
    line "timing checks" "not evaluated: $(head -1 "$work/timing_checks.err")" FAIL
fi

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

cat "$work/monitor.rpt" >> "$report"

if [ $status -eq 0 ]; then
    line simulation "exit status 0, $seconds s" PASS
else
    line simulation "exit status $status, $seconds s" FAIL
fi

cat "$report"
if grep -q ' FAIL$' "$report"; then
    exit 1
fi
exit 0
