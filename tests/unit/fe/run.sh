#!/bin/sh
# Unit test of fe_unit and smp_ring: table check, lint, random run against the golden model, overflow run
#
# OUT (default build/unit/fe) takes the outputs and SEED (default 1) picks the stimulus. UNIT_SIM, if
# set, is a second simulator run on the same file list as "$UNIT_SIM LIST tb_fe +ARGS" (tools/unit_sim.sh).
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit/fe}
seed=${SEED:-1}
: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

fail() {
    echo "FAIL $*"
    exit 1
}

# Generated table up to date
python3 "$root/scripts/gen_fe_sincos.py" -o "$out/fe_sincos_table.sv"
cmp -s "$out/fe_sincos_table.sv" "$root/rtl/fe_sincos_table.sv" || fail "rtl/fe_sincos_table.sv differs from its generator"

# Lint
lint="verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps $here/kit_models.vlt"
$lint --top-module fe_unit "$root/rtl/fe_unit.sv" "$root/rtl/fe_sincos_table.sv" "$root/rtl/wrap_clock_gate.sv" \
    "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" || fail "lint of fe_unit"
$lint +define+FUNCTIONAL --top-module smp_ring "$root/rtl/smp_ring.sv" "$root/rtl/wrap_sram_1p_512x32.sv" \
    "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" || fail "lint of smp_ring"

# File list with the kit's models
cat > "$out/files.f" <<EOF
+define+FUNCTIONAL
--timescale 1ns/1ps
$here/tb_fe.sv
$root/rtl/fe_unit.sv
$root/rtl/fe_sincos_table.sv
$root/rtl/wrap_clock_gate.sv
$root/rtl/smp_ring.sv
$root/rtl/wrap_sram_1p_512x32.sv
$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$cells/sg13g2_udp.v
-v $cells/sg13g2_stdcell.v
EOF

# Build
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fe \
    --Mdir "$out/obj" -o tb_fe -f "$out/files.f" > "$out/build.log" 2>&1 || fail "testbench build, see $out/build.log"

for case in main overflow; do
    python3 "$here/fe_golden.py" generate --case "$case" --seed "$seed" --out "$out/$case"
done
cycles_main=$(cat "$out/main/cycles.txt")
cycles_overflow=$(cat "$out/overflow/cycles.txt")

# Random traffic, compared with the model
"$out/obj/tb_fe" +stimulus="$out/main/stimulus.hex" +cycles="$cycles_main" +log="$out/main/tb.log" \
    > "$out/main/sim.log" 2>&1 || fail "main run, see $out/main/sim.log"
python3 "$here/fe_golden.py" check --case main --out "$out/main" || fail "main run against the model"

# Writes faster than allowed: the holding buffer assertion must stop the run
if "$out/obj/tb_fe" +stimulus="$out/overflow/stimulus.hex" +cycles="$cycles_overflow" \
    +log="$out/overflow/tb.log" > "$out/overflow/sim.log" 2>&1; then
    fail "overflow run ended without an error"
fi
python3 "$here/fe_golden.py" check --case overflow --out "$out/overflow" --log sim.log || fail "overflow run"

# Second simulator on request
if [ -n "${UNIT_SIM:-}" ]; then
    $UNIT_SIM "$out/files.f" tb_fe +stimulus="$out/main/stimulus.hex" +cycles="$cycles_main" \
        +log="$out/main/tb_second.log" > "$out/main/sim_second.log" 2>&1 || fail "main run in $UNIT_SIM"
    python3 "$here/fe_golden.py" check --case main --out "$out/main" --log tb_second.log || fail "second simulator"
    if $UNIT_SIM "$out/files.f" tb_fe +stimulus="$out/overflow/stimulus.hex" +cycles="$cycles_overflow" \
        +log="$out/overflow/tb_second.log" > "$out/overflow/sim_second.log" 2>&1; then
        fail "overflow run in $UNIT_SIM ended without an error"
    fi
    python3 "$here/fe_golden.py" check --case overflow --out "$out/overflow" --log sim_second.log || fail "overflow run"
fi

echo "PASS fe unit test (seed $seed)"
