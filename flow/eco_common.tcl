# Shared steps of the ECO stages on the routed layout (flow/clock_skew_eco.tcl,
# flow/hold_eco.tcl)

# Parasitics as sign-off reads them: the wires extracted by the kit's rules
# with the vias' resistance (flow/via_resistance.tcl), and the nominal
# capacitance times 1.12 for maximum RC at the slow corner and 0.88 for
# minimum RC at the fast corner, read into every scene of that corner that
# the timer holds.
proc eco_parasitics {name} {
    source flow/via_resistance.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    set handle [open $spef]
    set nominal [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
            utl::error FLW 46 "$spef has no *C_UNIT 1 PF line to scale"
        }
        set handle [open ${spef}_$corner w]
        puts -nonewline $handle $scaled
        close $handle
        set read 0
        foreach scene [list $corner shift_$corner] {
            if {![catch {read_spef -corner $scene ${spef}_$corner}]} {
                incr read
            }
        }
        if {!$read} {
            utl::error FLW 48 "no scene of the $corner corner took ${spef}_$corner"
        }
    }
}

# Places and cells before an ECO's changes, with the global router told to
# follow them
proc eco_snapshot {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    return $places
}

# Legalize, and route again every net of a cell that is new, changed or moved
proc eco_reroute {places label} {
    set block [ord::get_db_block]
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]]} {
            set before [dict get $places [$inst getName]]
            if {[lindex $before 0] eq [$inst getLocation] && [lindex $before 1] eq [[$inst getMaster] getName]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "$label: [dict size $nets] nets routed again"
    if {[dict size $nets]} {
        if {[info exists ::all_args]} {
            detailed_route {*}$::all_args
        } else {
            detailed_route -droute_end_iter 64 -verbose 1
        }
    }
}
