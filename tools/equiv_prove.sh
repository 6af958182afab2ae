#!/bin/sh
# ===========================================================================
# equiv_prove.sh : proof of a netlist against the RTL
# ===========================================================================
#
# Settings come from the environment that checks.mk sets. Exits 0 when the
# two are proved equal, 1 on a difference and 2 without an answer.

set -u

# ---------------------------------------------------------------------------
# Work folder
# ---------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in the folder
# it runs in, so it runs in the resolved folder with its inputs one below
mkdir -p "$WORK_DIR"
work=$(realpath "$WORK_DIR")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"
cp "$NETLIST" "$work/in/netlist.v" || exit 2

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

libraries=""
for lib in $CELL_LIB $MACRO_LIBS; do
    libraries="$libraries --lib $lib"
done
removed=""
for port in $REMOVED_PORTS; do
    removed="$removed --remove-port $port"
done

gatesyn ref --top "$DESIGN" $libraries $removed \
    -o "$work/in/reference.v" --findings "$work/in/reference.findings" \
    $RTL_FILES > "$work/reference.log" 2>&1
if [ $? -ne 0 ]; then
    tail -20 "$work/reference.log"
    echo "equivalence of $DESIGN: no reference"
    exit 2
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

comma_list() {
    list=""
    for word in $1; do
        list="${list:+$list, }$word"
    done
    printf '%s' "$list"
}

constants=""
for port in $HELD_LOW; do
    constants="${constants:+$constants, }$port: 0"
done

sed -e "s|@TOP@|$DESIGN|g" \
    -e "s|@LIBERTY@|$(comma_list "$CELL_LIB $MACRO_LIBS")|" \
    -e "s|@CLOCKS@|$(comma_list "$CLOCKS")|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@BUDGET@|$BUDGET_S|" \
    -e "s|@THREADS@|$THREADS|" \
    tools/equiv_job.yaml > "$work/job.yaml"

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' "$work/eqcheck.out" | tail -1)
echo "equivalence of $DESIGN: ${verdict:-no verdict} in ${seconds} s, see $work/eqcheck.out"

case $status in
    0) exit 0 ;;
    1) exit 1 ;;
    *) tail -5 "$work/eqcheck.out"; exit 2 ;;
esac
