#!/bin/sh
# Unit test simulation: a file list, the bench's top module, then plusargs
set -eu

if [ $# -lt 2 ]; then
    echo "usage: $0 FILE_LIST TOP [PLUSARGS...]" >&2
    exit 2
fi
files=$1
top=$2
shift 2
exec poppy sim --timescale 1ns/1ps --seed "${SEED:-1}" -f "$files" --top "$top" "$@"
