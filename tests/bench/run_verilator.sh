#!/bin/sh
# Build the testbench in Verilator and make its runs, from anywhere in the checkout.
#   tests/bench/run_verilator.sh [test[/case] ...]
# With no test named, every run is made. BUILD_DIR moves the build, and RTL_FILES
# replaces the design's file list (design.json, else rtl/*.sv). The bench is tb/
# with the search count's patch, applied to a copy in the build folder.
set -e

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/bench}
if [ -z "$RTL_FILES" ] && [ -f design.json ]; then
    RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
RTL_FILES=${RTL_FILES:-$(ls rtl/*.sv)}

mkdir -p "$build"
rm -rf "$build/src"
mkdir -p "$build/src"
cp -r tb "$build/src/"
patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$build/src" -i "$PWD/eco/eco1-bench.patch" > /dev/null

if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module mte_tb -Mdir "$build" -o mte_tb -f tests/bench/models.f \
        $RTL_FILES "$build/src/tb/mte_tb_shm.sv" "$build/src/tb/mte_tb_ring.sv" "$build/src/tb/mte_tb.sv" > "$build/build.log" 2>&1; then
    grep -E "^%Error" "$build/build.log" | head -20
    exit 1
fi

tests=${*:-workload backpressure core_reset ring_reset ring_access overflow wake_after_reset wake_hold stall_wake search_count}
status=0
for test in $tests; do
    start=$(date +%s.%N)
    run=${test%%/*}
    log=$(echo "$test" | tr / _)
    if [ "$run" = "$test" ]; then
        "$build/mte_tb" +test="$run" +period_ns=8.6806 > "$build/$log.log" 2>&1 || true
    else
        "$build/mte_tb" +test="$run" +case="${test#*/}" +period_ns=8.6806 > "$build/$log.log" 2>&1 || true
    fi
    end=$(date +%s.%N)
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$log.log" | tail -1)
    printf '%-18s %6.1f s  %s\n' "$test" "$(echo "$end - $start" | bc)" "${verdict:-no verdict}"
    case "$verdict" in
        "BENCH PASS") ;;
        *) status=1 ;;
    esac
done
exit $status
