# gatesyn script: flat netlist of mte for the layout flow

set out [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
file mkdir $out
set_thread_count $threads

# Libraries at the setup corner, SRAMs last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells for the layout steps
# Scan flops arrive by swap after the floorplan, delay cells with hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold}

# Registers as written
# Sign-off pairs registers by name with the RTL and checks equivalence
# register by register, so none may be merged, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Each load enable becomes a latch-based clock gate of the kit with a test
# enable, whose SCE pin the scan swap joins to scan_en. On the workload a
# gate costs about 2.5 uW, 1.7 uW of its own and 0.8 uW for its 5.0 fF clock
# pin on the tree, and a quiet register's clock costs about 4.8 uW, 4.3 uW of
# its own and 0.5 uW for its 2.9 fF pin. A gate therefore pays for itself
# from one register while its enable is on in under about half the cycles,
# and no enable reaches 13% on the workload, so every group is gated, however
# small. Eight registers at most sit behind one gate, the kit's fanout limit.
set gate_min_bits [expr {[info exists ::env(CLOCK_GATE_MIN_BITS)] ? $::env(CLOCK_GATE_MIN_BITS) : 1}]
set gate_max_bits [expr {[info exists ::env(CLOCK_GATE_MAX_BITS)] ? $::env(CLOCK_GATE_MAX_BITS) : 8}]
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $gate_min_bits -max_bits $gate_max_bits

read_rtl -top mte [lsort [glob $rtl_dir/*.sv]]

# Functional constraints for synthesis
# gatesyn gates no enable of a register whose asynchronous clear it cannot
# time: the clears come from the reset synchronizers through the test-mode
# bypass, so the reset pins' exceptions and an untimed test_mode, which
# case analysis holds only in timing, leave every enable with its
# multiplexer. Synthesis therefore reads the functional constraints without
# the two exceptions on the reset pins and with test_mode timed like them;
# layout and sign-off read constraints/func.sdc as written.
set sdc_in [open constraints/func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_lines {}
set dropped 0
foreach line [split $sdc_text "\n"] {
    if {[string match {set_*-from \[get_ports {rst_core_n rst_ring_n}\]} $line]} {
        incr dropped
        continue
    }
    lappend sdc_lines [string map [list {source constraints/} "source [file normalize constraints]/"] $line]
}
if {$dropped != 2} {
    error "synthesis constraints: expected the two exceptions on the reset pins in constraints/func.sdc, found $dropped"
}
lappend sdc_lines {set_input_delay 0 -clock clk_core [get_ports test_mode]}
set sdc_out [open $out/synth.sdc w]
puts $sdc_out "# Written by tools/synth.tcl from constraints/func.sdc for synthesis only"
puts $sdc_out [join $sdc_lines "\n"]
close $sdc_out
read_sdc -read_dir /opt/signoff -read_dir build/grade -read_dir constraints $out/synth.sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
write_netlist $out/mte.v
