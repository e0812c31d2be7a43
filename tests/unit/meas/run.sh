#!/bin/sh
# Measurement and NRS unit test: golden stimulus, then the simulator.
# UNIT_SIM comes from the make include in tools/; it takes a file list, the
# bench's top module and plusargs.
set -eu

if [ -z "${UNIT_SIM:-}" ]; then
    echo "UNIT FAIL: UNIT_SIM is not set"
    exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${MEAS_WORK:-$root/build/unit-meas}
seed=${SEED:-1}
subframes=${SUBFRAMES:-40}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"
python3 "$here/meas_golden.py" --out "$work/case" --seed "$seed" --subframes "$subframes"

cat > "$work/files.f" <<LIST
+define+FUNCTIONAL
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$root/rtl/wrap_sram_1p_512x32.sv
$root/rtl/wrap_sram_1p_256x32.sv
$root/rtl/wrap_sram_1p_64x64.sv
$root/rtl/nrs_gold_masks.sv
$root/rtl/nrs_unit.sv
$root/rtl/meas_mul16.sv
$root/rtl/meas_cmul.sv
$root/rtl/meas_unit.sv
$here/meas_unit_tb.sv
LIST

cd "$work"
$UNIT_SIM files.f meas_unit_tb +case="$work/case" +seed="$seed" | tee sim.log
grep -q "^PASS" sim.log
