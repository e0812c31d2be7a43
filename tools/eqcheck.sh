#!/bin/sh
# Equivalence of the placed netlist, scan stitched, with the RTL
set -eu

root=$(pwd)
results=${FLOW_RESULTS:-build/flow/results/ihp-sg13g2/mte/base}
stages=${SYNTH_DIR:-build/synth}/stages
threads=${NUM_CORES:-4}
budget=${EQ_BUDGET_S:-1200}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
RM_IHPSG13_2P_256x32_c2_bm_bist"

for input in "$results/3_place.odb" "$stages"; do
    if [ ! -e "$input" ]; then
        echo "EQUIVALENCE FAIL: $input is missing"
        exit 1
    fi
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
mkdir -p build/eqcheck
work=$(cd build/eqcheck && pwd -P)
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cp -r "$stages" "$work/in/stages"

libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for sram in $srams; do
    libs="$libs $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"
done

# Netlists from the placed database
# The copy that is compared loses its scan outputs, which the RTL ties low.
cat > "$work/out/netlist.tcl" <<EOF
read_db $root/$results/3_place.odb
write_verilog $work/out/mte_placed.v
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} {
        odb::dbBTerm_destroy \$bterm
    }
}
write_verilog $work/in/mte.v
EOF
"${PLACE_ROUTE:-laypnr}" -exit -no_init -threads "$threads" "$work/out/netlist.tcl" > "$work/out/netlist.log" 2>&1 \
    || { tail -20 "$work/out/netlist.log"; echo "EQUIVALENCE FAIL: no netlist"; exit 1; }

# Reference from the RTL, without the scan outputs
lib_options=""
for lib in $libs; do
    lib_options="$lib_options --lib $lib"
done
# shellcheck disable=SC2086
gatesyn ref --top mte $lib_options --remove-port scan_out --findings "$work/out/findings.txt" \
    -o "$work/in/ref.v" $(ls rtl/*.sv | sort) > "$work/out/ref.log" 2>&1 \
    || { tail -20 "$work/out/ref.log"; echo "EQUIVALENCE FAIL: no reference"; exit 1; }

# Both clocks are listed. With two clocks the pulse guards are off, so
# glitches and crossings are left to the crossing check of sign-off.
lib_list=$(echo $libs | sed "s/ /', '/g")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mte.v', 'in/ref.v.boxes']
verilog_design1_top: 'mte'
verilog_design2_top: 'mte'
liberty_files: ['$lib_list']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > out/eqcheck.txt 2>&1 || status=$?
tail -15 out/eqcheck.txt
if [ "$status" -ne 0 ]; then
    echo "EQUIVALENCE FAIL: exit $status, log in $work/out"
    exit 1
fi
echo "EQUIVALENCE PASS: placed netlist equals the RTL"
