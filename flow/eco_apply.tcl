# Metal-only ECO on the routed base: spares joined to the patch, touched nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
source flow/eco_edits.tcl

# Every cell as the base has it
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
lassign [eco_apply_edits $block $::env(ECO_EDITS)] touched new_nets

# Every touched net loses its wires and is routed again
set rerouted 0
dict for {name net} $touched {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
puts "ECO: wires of $rerouted nets destroyed"

# Detailed routing with the flow's own seed and iteration settings
set arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# A pin that the router finds no access to (DRT-1231, DRT-0073) can lie on
# a net that the ECO did not touch, under the old wires of its neighbours.
# That pin's net loses its wires too, and the router runs again.
set start [clock seconds]
for {set round 1} {1} {incr round} {
    if {![catch {detailed_route {*}$arguments} message]} {
        break
    }
    if {$round == 3 || ![regexp {DRT-(1231|0073)} $message]} {
        error $message
    }
    global_route -start_incremental
    set freed 0
    foreach pin_name [regexp -all -inline {[^ ()]+/[^ ().]+} $message] {
        set inst [$block findInst [file dirname $pin_name]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [file tail $pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set touched [$net getName] $net
            incr freed
        }
    }
    global_route -end_incremental
    if {!$freed} {
        error $message
    }
    puts "ECO: round $round of detailed routing stopped without pin access; wires of $freed more nets destroyed"
}

# Antenna violations are mended with metal bridges alone, since no diode can
# be added. The base may bring violations of its own, which the bridges
# then take on as well.
set antennas [check_antennas]
if {$antennas} {
    puts "ECO: $antennas antenna violations after routing"
    repair_antennas -jumper_only
    detailed_route {*}$arguments
}

# Clock trunk nets that the router tapered, touched or moved as neighbours,
# are routed again as in the base (flow/trunk_reroute.tcl)
source flow/trunk_reroute.tcl
reroute_tapered_trunks $block $arguments
puts "ECO: detailed route took [expr {[clock seconds] - $start}] s"

# No cell added, removed, moved, resized or turned
set differences 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        puts "ECO: cell $name was added ($now)"
        incr differences
    } elseif {[dict get $before $name] ne $now} {
        puts "ECO: cell $name changed from [dict get $before $name] to $now"
        incr differences
    }
    dict unset before $name
}
foreach name [dict keys $before] {
    puts "ECO: cell $name was removed"
    incr differences
}
if {$differences} {
    utl::error FLW 110 "the ECO changed $differences cells"
}

# Every touched net routed, and its length
set table [open $::env(ECO_NET_TABLE) w]
puts $table "# Written by flow/eco_apply.tcl: net, new or existing, pins, routed length in um"
set units [$block getDbUnitsPerMicron]
set open 0
dict for {name net} $touched {
    set wire [$net getWire]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$wire eq "NULL"} {
        if {$pins > 1} {
            puts "ECO: net $name is not routed"
            incr open
        }
        set length 0
    } else {
        set length [expr {[$wire getLength] / double($units)}]
    }
    puts $table [format "%s\t%s\t%d\t%.2f" $name [expr {$name in $new_nets ? "new" : "base"}] $pins $length]
}
close $table
if {$open} {
    utl::error FLW 111 "$open touched nets are not routed"
}

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
