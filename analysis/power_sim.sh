#!/bin/sh
# ===========================================================================
# power_sim.sh : routed block's workload with delays, dumped for power
# ===========================================================================
#
# power_sim.sh TEST WORK TOP_NETLIST PARTITION_NETLIST TOP_SDF PARTITION_SDF LATENCY
# POWER_SIM, POWER_MODELS, BENCH_FILES, SIM_TIMEOUT and SIM_THREADS come
# from the environment. Writes WORK/activity.vcd and WORK/window.txt, and
# exits 1 when the run fails, stops early or leaves no dump.

test=$1
work=$2
top_netlist=$3
partition_netlist=$4
top_sdf=$5
partition_sdf=$6
latency=$7

stop() {
    echo "power_sim.sh: $test: $1"
    exit 1
}

for file in "$top_netlist" "$partition_netlist" "$top_sdf" "$partition_sdf" "$latency"; do
    [ -s "$file" ] || stop "$file is missing"
done

rm -rf "$work"
mkdir -p "$work"

# shellcheck disable=SC2086
printf '%s\n' $POWER_MODELS "$partition_netlist" "$top_netlist" $BENCH_FILES analysis/power_window.sv \
    > "$work/files.f"

# The clock ports lead the testbench by the block's mean clock latency
lead_ps=$(awk '{ printf "%d", $1 * 1000 + 0.5 }' "$latency")

# The partitions' files go first, because the top's file adds its wires
# into the partition pins to theirs
sdfs=""
for partition in u_pair0 u_pair1 u_pair2 u_pair3; do
    sdfs="$sdfs sdf=daq_top_tb.dut.$partition=$partition_sdf"
done
sdfs="$sdfs sdf=daq_top_tb.dut=$top_sdf"

start=$(date +%s)
# shellcheck disable=SC2086
timeout "${SIM_TIMEOUT:-5400}" $POWER_SIM "$work/files.f" "$work" top=daq_top_tb top=power_window $sdfs \
    +test="$test" +lead_ps="$lead_ps" +vcd="$work/activity.vcd"
status=$?
seconds=$(( $(date +%s) - start ))

[ $status -ne 124 ] || stop "stopped after ${SIM_TIMEOUT:-5400} s"
[ $status -eq 0 ] || { tail -20 "$work/simulation.log"; stop "exit status $status after $seconds s"; }
grep -q '^BENCH PASS' "$work/simulation.log" || { tail -20 "$work/simulation.log"; stop "the bench did not pass"; }

# The window is the whole run, up to the bench's $finish
end=$(sed -n 's/^POWER window 0.000 \([0-9.]*\) ns, bench done$/\1/p' "$work/simulation.log")
[ -n "$end" ] || stop "no window in $work/simulation.log"
[ -s "$work/activity.vcd" ] || stop "no dump"
annotated=$(awk '$2 ~ /^daq_top_tb[.]dut/ { printf "%s %s of %s cells; ", $2, $3, $4 }' "$work/annotation.txt")
echo "$end" > "$work/window.txt"
echo "power_sim.sh: $test: 0 to $end ns in $seconds s, $(cat "$work/violations.txt" 2>/dev/null | wc -l) timing-check reports; $annotated"
