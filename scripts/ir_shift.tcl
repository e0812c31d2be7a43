# Static IR drop of VDD and VSS at scan-shift activity, typical corner

set database $::env(DATABASE)
set activity $::env(ACTIVITY)
set out $::env(IR_DIR)
set supply 1.2

# Typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $database
read_sdc constraints/shift.sdc

# Extracted parasitics of the routed design, else estimates from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# Activity of the shift simulation
# The file gives every flop output as the shift simulation counted it, about
# one toggle in two cycles for a random pattern. The power analysis carries
# that through the combinational cones, and clock nets follow the 40 ns of
# the shift constraints.
read_saif -scope scan_tb/dut $activity
report_activity_annotation > $out/annotation.txt
report_power > $out/power.txt

# Sources on the block's TopMetal2 supply pins
# Each pin shape is covered with square sources as wide as the strap, so the
# grid is fed along its whole pin as the chip top will feed it. The short
# pin shapes at the die edge lie on the straps and add nothing.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach net {VDD VSS} volts [list $supply 0.0] {
    set boxes {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend boxes [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                                       [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
                }
            }
        }
    }
    set sources [open $out/$net.vsrc w]
    set count 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set inside 0
        foreach other $boxes {
            lassign $other u0 v0 u1 v1
            if {$other ne $box && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} {
                set inside 1
                break
            }
        }
        if {$inside} continue
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$x1 - $x0 >= $y1 - $y0} {
            for {set x [expr {$x0 + $size / 2}]} {$x < $x1} {set x [expr {$x + $size}]} {
                puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x [expr {($y0 + $y1) / 2}] $size $volts]
                incr count
            }
        } else {
            for {set y [expr {$y0 + $size / 2}]} {$y < $y1} {set y [expr {$y + $size}]} {
                puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {($x0 + $x1) / 2}] $y $size $volts]
                incr count
            }
        }
    }
    close $sources
    if {$count == 0} {
        utl::error FLW 60 "$net has no pin on TopMetal2 to feed it"
    }
    puts "ir shift: $net fed at $count points on TopMetal2"
}

# Drop and wire currents of each supply
foreach net {VDD VSS} volts [list $supply 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -enable_em \
        -em_outfile $out/$net.current.csv -voltage_file $out/$net.voltage.csv
}
