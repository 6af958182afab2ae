#!/usr/bin/env python3
# ===========================================================================
# lockstep_report.py : verdict of one lockstep run
# ===========================================================================
#
# lockstep_report.py LOG PORTS RUN STATUS SECONDS
# Prints one line for the run and one for each port that differs, and exits
# 1 unless every port of PORTS was compared with no mismatch, the bench
# passed and the simulator ended with status 0.

import re
import sys

PORT_LINE = re.compile(r"^LOCKSTEP (\S+) samples (\d+) mismatches (\d+)(?: (first at .*))?$")


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: lockstep_report.py LOG PORTS RUN STATUS SECONDS")
    log, ports_file, run, status, seconds = sys.argv[1:]
    status = int(status)

    expected = [line.strip() for line in open(ports_file) if line.strip()]
    problems = []
    results = {}
    bench = None
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError:
        lines = []
        problems.append("no log")

    for line in lines:
        if line.startswith("LOCKSTEP"):
            match = PORT_LINE.match(line)
            if not match:
                problems.append(f"line not understood: {line}")
                continue
            name, samples, mismatches, first = match.groups()
            if name in results:
                problems.append(f"{name} reported twice")
            results[name] = (int(samples), int(mismatches), first or "")
        elif line.startswith("BENCH "):
            if line not in ("BENCH PASS", "BENCH FAIL") or bench is not None:
                problems.append(f"line not understood: {line}")
            else:
                bench = line.split()[1]

    missing = [name for name in expected if name not in results]
    unknown = [name for name in results if name not in expected]
    if missing:
        problems.append(f"{len(missing)} ports not reported, {missing[0]} first")
    if unknown:
        problems.append(f"{len(unknown)} ports not in the list, {unknown[0]} first")
    if bench is None:
        problems.append("no bench verdict")
    elif bench != "PASS":
        problems.append("bench failed")
    if status == 124:
        problems.append("time-out")
    elif status != 0:
        problems.append(f"simulator exit status {status}")
    unsampled = [name for name, (samples, _, _) in results.items() if samples == 0]
    if unsampled:
        problems.append(f"{len(unsampled)} ports never sampled, {unsampled[0]} first")

    samples = sum(samples for samples, _, _ in results.values())
    mismatches = sum(mismatches for _, mismatches, _ in results.values())
    if mismatches:
        problems.append(f"{sum(1 for _, count, _ in results.values() if count)} ports differ")

    verdict = "FAIL" if problems else "PASS"
    figure = (f"{len(results)} ports, samples {samples}, mismatches {mismatches}, "
              f"bench {bench or 'none'}, {float(seconds):.0f} s")
    print(f"{run:<22} {figure:<78} {verdict}")
    for problem in problems:
        print(f"    {problem}")
    for name in expected:
        if name in results and results[name][1]:
            _, count, first = results[name]
            print(f"{run + ' ' + name:<40} {f'mismatches {count}, {first}':<60} FAIL")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
