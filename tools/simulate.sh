#!/usr/bin/env bash
# Four-state simulation run for the project's own checks
#   simulate.sh FILELIST TOP SEED [rtl|netlist]
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: simulate.sh FILELIST TOP SEED [rtl|netlist]" >&2
    exit 2
fi
file_list=$1
top=$2
seed=$3
kind=${4:-rtl}

arguments=(sim -f "$file_list" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" --timescale 1ps/1ps)

# Gate-level runs start from X and take the kit's cell models without their
# timing, so the specify blocks are dropped.
if [ "$kind" = netlist ]; then
    arguments+=(-nospecify)
fi

exec "${SIM:-poppy}" "${arguments[@]}"
