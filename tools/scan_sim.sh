#!/bin/sh
# ===========================================================================
# scan_sim.sh : simulator command line of the scan shift check
# ===========================================================================
#
# scan_sim.sh FILE_LIST TOP
# The kit's cell models run without their specify blocks. Files without a
# timescale, the netlists among them, take the kit's.

exec poppy sim -f "$1" --top "$2" -nospecify --timescale 1ns/10ps --threads "${SCAN_THREADS:-4}" --build-threads "${SCAN_THREADS:-4}"
