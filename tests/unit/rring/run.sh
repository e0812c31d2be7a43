#!/bin/sh
# Register ring unit test. UNIT_SIM is the simulator command from the make
# include in tools/; it is called with a file list and the bench's top module.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/unit/rring

if [ -z "${UNIT_SIM:-}" ]; then
    echo "UNIT FAIL: UNIT_SIM is not set"
    exit 1
fi

mkdir -p "$out"
for name in wrap_sync wrap_reset_sync wrap_clock_gate rring_node rring_core; do
    echo "$root/rtl/$name.sv"
done > "$out/files.f"
echo "$root/tests/unit/fft/sg13g2_slgcp_1.sv" >> "$out/files.f"
echo "$here/rring_tb.sv" >> "$out/files.f"

status=0
$UNIT_SIM "$out/files.f" rring_tb > "$out/sim.log" 2>&1 || status=$?
grep -E "^(RUN|FIGURE) |UNIT (PASS|FAIL)|Error|ERROR" "$out/sim.log" | head -30 || true

if [ "$status" -ne 0 ] || ! grep -qx "UNIT PASS" "$out/sim.log" || grep -q "UNIT FAIL" "$out/sim.log"; then
    echo "register ring unit test failed, log in $out/sim.log"
    exit 1
fi
echo "register ring unit test passed"
