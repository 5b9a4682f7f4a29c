#!/usr/bin/env bash
# Equivalence of a level's last netlist with its RTL, in functional mode
#   eqcheck.sh TOP NETLIST FOLDER "LIBERTY FILES" "CLOCKS" "REMOVED OUTPUTS" RTL FILES...
# With EQUIV_GOLDEN set, that netlist is the golden in place of the RTL.
set -euo pipefail

top=$1
netlist=$2
folder=$3
libraries=$4
clocks=$5
removed=$6
shift 6

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
mkdir -p "$folder/in"
folder=$(realpath "$folder")
rm -f "$folder/in/"*

# The checker runs in its own folder, so every Liberty path is made absolute.
absolute_libraries=""
for library in $libraries; do
    absolute_libraries+="${absolute_libraries:+ }$(realpath "$library")"
done
libraries=$absolute_libraries
library_arguments=()
for library in $libraries; do
    library_arguments+=(--lib "$library")
done
removed_arguments=()
for port in $removed; do
    removed_arguments+=(--remove-port "$port")
done
# Hardened blocks named in EQUIV_BLACKBOXES are compared at their pins.
blackbox_arguments=()
for module in ${EQUIV_BLACKBOXES:-}; do
    blackbox_arguments+=(--blackbox "$module")
done

# reference from the RTL, without the outputs that scan added
"${SYNTH_EXE:-gatesyn}" ref --top "$top" "${library_arguments[@]}" "${removed_arguments[@]}" \
    ${blackbox_arguments[@]+"${blackbox_arguments[@]}"} \
    --findings "$folder/in/reference.findings" -o "$folder/in/reference.v" "$@" > "$folder/reference.log" 2>&1

# netlist copies with those outputs turned into inner wires
without_removed() {
    python3 - "$1" "$2" $removed <<'PYTHON'
import re
import sys

source, target, *removed = sys.argv[1:]
text = open(source).read()
header_end = text.index(";")
header, body = text[:header_end], text[header_end:]
for port in removed:
    header, count = re.subn(rf"\s*\b{re.escape(port)}\b\s*,", "", header, count=1)
    if not count:
        header, count = re.subn(rf",\s*\b{re.escape(port)}\b(?=\s*\))", "", header, count=1)
    body, declared = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
    if not count or not declared:
        sys.exit(f"{source}: no output port {port}")
open(target, "w").write(header + body)
PYTHON
}

without_removed "$netlist" "$folder/in/netlist.v"
golden=in/reference.v
coarse_cells=true
if [ -n "${EQUIV_GOLDEN:-}" ]; then
    without_removed "$EQUIV_GOLDEN" "$folder/in/golden.v"
    golden=in/golden.v
    coarse_cells=false
fi

quoted() {
    local list=""
    for word in "$@"; do
        list+="${list:+, }'$word'"
    done
    echo "[$list]"
}

# RTL x values (the free arm of a unique case) may take any value in the
# netlist, and with two clocks the guards against clock pulses are off, so
# glitches and crossings rest on the sign-off and crossing checks.
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['$golden', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted $libraries)
mode: replace
golden_x: dont_care
coarse_cells: $coarse_cells
clock: $(quoted $clocks)
control_rule: off
constants: {scan_en: 0}
budget_wall_s: ${EQUIV_WALL_S:-1800}
threads: ${EQUIV_THREADS:-8}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$folder"
"${EQUIV_EXE:-eqcheck}" --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -n 5 run.log
exit $status
