#!/usr/bin/env bash
# ==============================================================================
# equiv_run.sh
# One eqcheck run of a layout netlist against the RTL
# ==============================================================================

# Arguments: working folder, run name, netlist. Environment from equiv.mk:
# EQUIV_TOP, EQUIV_LIBERTY, EQUIV_HINTS, EQUIV_THREADS, EQUIV_WALL_S, and
# EQUIV_CLOCK_GATE, the kit's clock gate, whose layout copies are merged.
set -euo pipefail

# eqcheck refuses a path through a symbolic link, and build is one.
work=$(realpath "$1")
name=$2
netlist=$3
checker=${EQUIVALENCE:-eqcheck}

# Netlist copy
mkdir -p "$work/inputs"
python3 tools/equiv_netlist.py "$netlist" "$work/inputs/$name.v" --top "$EQUIV_TOP" --remove-port scan_out \
    --merge-gate-copies "${EQUIV_CLOCK_GATE:-sg13g2_slgcp_1}"

# Job file
liberty=""
for lib in $EQUIV_LIBERTY; do
    liberty="$liberty${liberty:+, }'$(realpath "$lib")'"
done

# The stages only guide the search, so a run goes on without them.
hints="# no synthesis stages for hints"
if [ -d "$EQUIV_HINTS" ]; then
    hints="hints: ['$(realpath "$EQUIV_HINTS")']"
fi

sed -e "s|@NAME@|$name|g" \
    -e "s|@TOP@|$EQUIV_TOP|g" \
    -e "s|@LIBERTY@|$liberty|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@WALL@|$EQUIV_WALL_S|" \
    tools/equiv_job.yaml > "$work/$name.yaml"

# Check
cd "$work"
start=$SECONDS
status=0
"$checker" --config "$name.yaml" > "$name.out" 2>&1 || status=$?
grep -h "Verdict\|diagnosis" "$name.out" || tail -20 "$name.out"
echo "equiv $name: $netlist, exit $status after $((SECONDS - start)) s (log $work/$name.out)"
exit "$status"
