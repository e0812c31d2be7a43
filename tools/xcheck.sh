#!/bin/sh
# Four-state reset check in the simulator: tools/xcheck.sh rtl|netlist FILELIST LOG
set -u
kind=$1
files=$2
log=$3

# Netlists run without the cells' specify blocks, from unknown registers
options=""
if [ "$kind" = netlist ]; then
    options="-nospecify"
fi
exec poppy sim $options --threads 2 --build-threads 2 -f "$files" --top xcheck_tb --seed 1 > "$log" 2>&1
