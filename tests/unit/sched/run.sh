#!/bin/sh
# Scheduler unit test: loop reference, eight scenarios, and one run that must fail.
# SIMULATOR is the simulator command line that the tool settings give; "verilator" builds the
# testbench with Verilator instead.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/mte-build/scratch-sched}
simulate=${SIMULATOR:?set SIMULATOR to the simulator command, see tools/}
mkdir -p "$build"

sources="$root/rtl/sched_unit.sv $root/rtl/sched_timebase.sv $root/rtl/sched_control.sv
         $root/rtl/loop_wake.sv $root/rtl/loop_filter.sv $root/rtl/loop_search.sv
         $here/tb_sched.sv"

python3 "$here/golden.py" --kf 1 --kt 3 --kc 0 --freq-init 0x123456 \
    --errors "$build/loop_errors.hex" --expect "$build/loop_expect.hex"

if [ "$simulate" = verilator ]; then
    # shellcheck disable=SC2086
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sched \
        --Mdir "$build/verilator" -o tb_sched $sources > "$build/verilator.log" 2>&1
fi

run() {
    name=$1
    shift
    if [ "$simulate" = verilator ]; then
        "$build/verilator/tb_sched" "$@" > "$build/$name.log" 2>&1
    else
        # shellcheck disable=SC2086
        $simulate $sources --top tb_sched "$@" > "$build/$name.log" 2>&1
    fi
}

status=0
for test in track wake overrun held_sum long_track search_cycles report_lower search_choice; do
    if run "$test" "+test=$test" "+loop_errors=$build/loop_errors.hex" "+loop_expect=$build/loop_expect.hex" \
        && grep -q "^PASS $test" "$build/$test.log"; then
        grep -E "^(PASS|FIGURE|SUMMARY)" "$build/$test.log"
    else
        echo "FAIL $test (log in $build/$test.log)"
        grep -E "^(ERROR|FAIL)" "$build/$test.log" | head -20
        status=1
    fi
done

# The search report check must catch a wrong expected offset.
if run wake_break +test=wake +break; then
    echo "FAIL wake_break: a wrong expected offset was not caught"
    status=1
elif grep -q "search report word 0" "$build/wake_break.log"; then
    echo "PASS wake_break (wrong expectation caught)"
else
    echo "FAIL wake_break: failed for another reason (log in $build/wake_break.log)"
    status=1
fi

exit $status
