# Hold ECO on the routed layout, after the routed repair
#
# The routed repair can leave an endpoint below its hold aim when the rounds
# that mend it are undone: on the wide derivative with spare gates kept off
# the SRAM clock nets, a scan hop into u_fe.nco_phase[14] stayed at 0.127 ns
# through six rounds, two of which were undone (one won less than it lost,
# in the other its cells did not route), and sign-off read 0.1317 ns
# against the target of 0.15 ns. Here, straight after the routed repair and
# on the wires and margins that it left (flow/repair_margins.tcl), every
# register or macro input whose hold slack in either mode lies under
# HOLD_ECO_FLOOR ns takes one delay cell ahead of its pin: the smallest of
# HOLD_ECO_CELLS that brings it to ROUTED_HOLD_MARGIN ns, the repair's aim,
# while its setup slack stays at ROUTED_SETUP_MARGIN ns or more. The new
# cell stands by the pin, the changed nets are legalized and routed again,
# and the endpoints are read once more on wires extracted as the repair
# extracts them. An endpoint that no cell mends is reported and left for
# sign-off to judge. Output ports are counted and left: a cell ahead of a
# port is not tried here. The stage is meant for the few endpoints that the
# repair leaves; more than HOLD_ECO_MOST of them stop the flow, since they
# would point to a reading that differs from the repair's (a session built
# apart from the flow with both corners' libraries read 1,389 register and
# macro inputs under 0.15 ns on this layout, the worst at the slow corner
# with SRAM clock arrivals of 0.51 ns, which are the fast corner's).

source flow/eco_common.tcl

set hold_floor $::env(HOLD_ECO_FLOOR)
set hold_aim $::env(ROUTED_HOLD_MARGIN)
set hold_cells $::env(HOLD_ECO_CELLS)
set setup_floor $::env(ROUTED_SETUP_MARGIN)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Endpoints under the floor in each mode: pin name -> {slack_ns mode pin}
proc hold_eco_endpoints {floor} {
    set found {}
    foreach mode {func shift} {
        set_mode $mode
        foreach end [find_timing_paths -path_delay min -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $floor -sort_by_slack] {
            set object [get_property $end endpoint]
            set pin [get_full_name $object]
            set slack [get_property $end slack]
            if {![dict exists $found $pin] || [lindex [dict get $found $pin] 0] > $slack} {
                dict set found $pin [list $slack $mode $object]
            }
        }
    }
    set_mode func
    return $found
}

# Worst hold and setup slack at one pin over both modes
proc hold_eco_slacks {pin} {
    set hold inf
    set setup inf
    foreach mode {func shift} {
        set_mode $mode
        foreach end [find_timing_paths -to $pin -path_delay min -endpoint_path_count 1] {
            set hold [expr {min($hold, [get_property $end slack])}]
        }
        foreach end [find_timing_paths -to $pin -path_delay max -endpoint_path_count 1] {
            set setup [expr {min($setup, [get_property $end slack])}]
        }
    }
    set_mode func
    return [list $hold $setup]
}

# Wires as the routed repair extracts them
proc hold_eco_extract {} {
    source flow/via_resistance.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES) -exact
}

set endpoints {}
set ports 0
dict for {pin item} [hold_eco_endpoints $hold_floor] {
    if {[$block findITerm $pin] eq "NULL"} {
        incr ports
        continue
    }
    dict set endpoints $pin $item
}
puts [format "hold ECO: %d cell pins and %d output ports under %.3f ns; ports are not mended here" \
    [dict size $endpoints] $ports $hold_floor]
if {![dict size $endpoints]} {
    return
}
if {[dict size $endpoints] > $::env(HOLD_ECO_MOST)} {
    utl::error FLW 97 [format "hold ECO: %d endpoints under %.3f ns, more than the %d that the stage is meant for" \
        [dict size $endpoints] $hold_floor $::env(HOLD_ECO_MOST)]
}

set places [eco_snapshot]
set inserted {}
set left {}
set count 0
dict for {pin item} $endpoints {
    lassign $item slack mode object
    set iterm [$block findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set mended 0
    foreach cell $hold_cells {
        set name hold_eco_$count
        set inst [insert_buffer -buffer_cell $cell -load_pins $object \
            -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
            -buffer_name $name -net_name ${name}_net]
        lassign [hold_eco_slacks $object] hold setup
        if {$hold >= $hold_aim && $setup >= $setup_floor} {
            puts [format "hold ECO: %s (%s) %.4f -> %.4f ns with %s, setup %.3f ns" \
                $pin $mode $slack $hold $cell $setup]
            lappend inserted [$inst getName]
            set mended 1
            incr count
            break
        }
        remove_buffers [list [$inst getName]]
    }
    if {!$mended} {
        puts [format "hold ECO: %s (%s) at %.4f ns: no cell of %s reaches %.3f ns with setup kept, left" \
            $pin $mode $slack $hold_cells $hold_aim]
        lappend left $pin
    }
}
# The new cells keep a site free on each side for the router's pin access: on
# route-137 one of 29 cells set by the pin of a dense register row left a
# Metal1 spacing fault that no round of the router cleared.
if {[llength $inserted]} {
    set_placement_padding -instances [get_cells $inserted] -left 1 -right 1
}
eco_reroute $places "hold ECO"

# The endpoints again, on the new wires
hold_eco_extract
dict for {pin item} $endpoints {
    lassign [hold_eco_slacks [lindex $item 2]] hold setup
    puts [format "hold ECO: %s routed, hold %.4f ns, setup %.3f ns" $pin $hold $setup]
}
puts [format "hold ECO: %d cells inserted, %d endpoints left" [llength $inserted] [llength $left]]
