#!/bin/sh
# Build the testbench in Verilator and make its runs, from anywhere in the checkout.
#   tests/bench/run_verilator.sh [test ...]
# With no test named, every run is made. BUILD_DIR moves the build, and RTL_FILES
# replaces the design's file list (design.json, else rtl/*.sv).
set -e

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/bench}
if [ -z "$RTL_FILES" ] && [ -f design.json ]; then
    RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
RTL_FILES=${RTL_FILES:-$(ls rtl/*.sv)}

mkdir -p "$build"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module mte_tb -Mdir "$build" -o mte_tb -f tests/bench/models.f \
        $RTL_FILES tb/mte_tb_shm.sv tb/mte_tb_ring.sv tb/mte_tb.sv > "$build/build.log" 2>&1; then
    grep -E "^%Error" "$build/build.log" | head -20
    exit 1
fi

tests=${*:-workload backpressure core_reset ring_reset ring_access overflow wake_after_reset wake_hold stall_wake}
status=0
for test in $tests; do
    start=$(date +%s.%N)
    "$build/mte_tb" +test="$test" +period_ns=8.6806 > "$build/$test.log" 2>&1 || true
    end=$(date +%s.%N)
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$test.log" | tail -1)
    printf '%-18s %6.1f s  %s\n' "$test" "$(echo "$end - $start" | bc)" "${verdict:-no verdict}"
    case "$verdict" in
        "BENCH PASS") ;;
        *) status=1 ;;
    esac
done
exit $status
