#!/usr/bin/env bash
# Four-state reset check: no control output is unknown after reset
#   four_state.sh [--netlist] LEVEL BENCH OUTDIR SOURCE...
# A SOURCE ending in .json is a design description, whose RTL files are read.
set -uo pipefail

fail() {
    echo "FAIL four-state $level: $*"
    exit 1
}

kind=rtl
if [ "${1:-}" = --netlist ]; then
    kind=netlist
    shift
fi
level=${1:-?}
if [ $# -lt 4 ]; then
    fail "usage: four_state.sh [--netlist] LEVEL BENCH OUTDIR SOURCE..."
fi
bench=$2
out=$3
shift 3

root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seed=${SEED:-1}
time_limit=${TIME_LIMIT:-600}

# inputs
for input in "$bench" "$@"; do
    [ -s "$input" ] || fail "missing input $input"
done
cell_models=("$cells"/asap7sc7p5t_*_RVT_*.v)
[ -s "${cell_models[0]}" ] || fail "no cell models in $cells"
mkdir -p "$out" || fail "cannot make $out"

# file list
list=$out/files.f
: > "$list"
for source in "$@"; do
    case $source in
    *.json)
        python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source" >> "$list" \
            || fail "cannot read the RTL files of $source"
        ;;
    *)
        if [ $kind = netlist ]; then
            # The kit has models of its RVT cells only, and LVT and SLVT cells
            # have the same function, so the copy names the RVT twin.
            copy=$out/$(basename "$source")
            sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$source" > "$copy" || fail "cannot copy $source"
            echo "$copy" >> "$list"
        else
            echo "$source" >> "$list"
        fi
        ;;
    esac
done
for model in "$root"/rtl/models/*.sv "${cell_models[@]}" "$cells/empty.v"; do
    echo "-v $model" >> "$list"
done
echo "$bench" >> "$list"

# simulation
log=$out/simulation.log
echo "four-state $level: $kind, seed $seed, log $log"
timeout "$time_limit" "$root/tools/simulate.sh" "$list" tb "$seed" "$kind" > "$log" 2>&1
status=$?
grep -E '^(four-state|FAIL)' "$log" | head -8
if [ $status -eq 124 ]; then
    fail "the simulator timed out after $time_limit s"
elif grep -q '^FAIL' "$log"; then
    fail "unknown control outputs"
elif [ $status -ne 0 ]; then
    tail -5 "$log"
    fail "the simulator exited with $status"
elif ! grep -q "^four-state $level: PASS" "$log"; then
    fail "the bench printed no verdict"
fi
echo "four-state $level $kind: PASS"
