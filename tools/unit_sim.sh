#!/bin/sh
# ===========================================================================
# unit_sim.sh : simulator command line of the unit benches
# ===========================================================================
#
# unit_sim.sh FILE_LIST TOP SEED [PLUSARG...]
# Files without a timescale take 1ns/1ps.

list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps "$@"
