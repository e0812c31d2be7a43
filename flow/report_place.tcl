# Placed timing at the slow corner, with the grade's derates and the mode's uncertainty

set mode $::env(MODE)
set out $::env(PLACE_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set misses {}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(FLOW_RESULTS)/3_place.odb
if {$mode eq "func"} {
    write_def $out/mte.def
}

# Constraints
# The timer only warns about a pattern that matches nothing or an exception
# with an empty list, so every warning while reading counts as a miss.
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) } $sdc_log]
if {$sdc_warnings} {
    lappend misses "$sdc_warnings warnings while reading constraints/$mode.sdc"
}
source $platform/setRC.tcl
estimate_parasitics -placement

set report $out/timing_${mode}_slow.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s slow: setup %.3f ns, hold %.3f ns, report in %s" $mode $setup $hold $report]

# Unconstrained endpoints, unclocked registers, ports without delays, loops
if {![check_setup -verbose]} {
    lappend misses "check_setup finds gaps in the $mode constraints"
}

# Placement, macros and supplies, once
if {$mode eq "func"} {
    if {[catch {check_placement -verbose} message]} {
        lappend misses "illegal placement ($message)"
    }

    # Macros fixed, inside the core, on the manufacturing grid and apart
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend misses "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend misses "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend misses "macro $name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend misses "macro $name is turned ([$inst getOrient])"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[string compare [$other getName] $name] > 0 && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend misses "macros $name and [$other getName] overlap"
            }
        }
    }
    puts "placed report: [llength $macros] macros checked"

    set ::env(STAGE_PLACED) 1
    if {[catch {source flow/check_supply.tcl} message]} {
        lappend misses "supply check: $message"
    }
}

foreach miss $misses {
    puts "placed report: $miss"
}
if {[llength $misses]} {
    utl::error FLW 40 "[llength $misses] checks of the placed design failed in $mode mode"
}
puts "placed report: $mode constraints read clean and complete"
