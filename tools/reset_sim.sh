#!/bin/sh
# ===========================================================================
# reset_sim.sh : simulator command line of the reset check
# ===========================================================================
#
# reset_sim.sh FILE_LIST TOP [PLUSARG...]
# Four-state run from X, with the kit's cell and SRAM models' specify
# blocks off. Files without a timescale take the kit's.

list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" -nospecify --timescale 1ns/10ps --seed 1 \
    --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "$@"
