#!/bin/sh
# Gate-level scan simulation: tools/scan_sim.sh FILELIST TOP LOG [PLUSARGS...]
set -u

if [ $# -lt 3 ]; then
    echo "usage: $0 FILELIST TOP LOG [PLUSARGS...]" >&2
    exit 2
fi
files=$1
top=$2
log=$3
shift 3

# The netlist runs with the kit's cell models, without their specify blocks
exec poppy sim -nospecify --threads 4 --build-threads 4 -f "$files" --top "$top" --seed 1 "$@" > "$log" 2>&1
