#!/bin/sh
# ===========================================================================
# lockstep_sim.sh : simulator command line of the lockstep check
# ===========================================================================
#
# lockstep_sim.sh FILE_LIST TOP [PLUSARG...]
# Four-state run at zero delay, the kit's cell and SRAM models without their
# specify blocks, on one thread. Files without a timescale take 1ns/1ps.

list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= \
    --timescale 1ns/1ps --seed 1 --threads "${SIM_THREADS:-1}" --build-threads "${SIM_THREADS:-1}" "$@"
