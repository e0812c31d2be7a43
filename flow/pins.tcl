# Pins by side, each group beside the logic that it serves

source flow/plan.tcl

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    lsort -dictionary $names
}

# Each pins record constrains its ports to a range of one side, in the
# description's order; an ordered group keeps the bits in the same order at
# both ends of the through bus. A pin record places one port on a layer at
# a given width: the clk_core trunk leaves its pin on Metal5 at the trunk
# width, because on a Metal3 pin the router narrowed the first 10 um of the
# trunk to reach it.
lassign [plan::die] die_left die_bottom die_right die_top
foreach record $plan::records {
    switch -- [lindex $record 0] {
        pins {
            lassign $record - side patterns low high order
            set names [port_names $patterns]
            if {![llength $names]} {
                utl::error FLW 26 "$plan::file: no port matches $patterns"
            }
            set_io_pin_constraint -pin_names $names -region $side:$low-$high
            if {$order eq "ordered"} {
                set_io_pin_constraint -pin_names $names -group -order
            } elseif {$order ne ""} {
                utl::error FLW 27 "$plan::file: pins $patterns: unknown option $order"
            }
        }
        pin {
            lassign $record - port side at layer width depth
            switch -- $side {
                left { set location [list $die_left $at] }
                right { set location [list $die_right $at] }
                bottom { set location [list $at $die_bottom] }
                top { set location [list $at $die_top] }
                default { utl::error FLW 28 "$plan::file: pin $port: unknown side $side" }
            }
            place_pin -pin_name $port -layer $layer -location $location -pin_size [list $width $depth] \
                -force_to_die_boundary
        }
    }
}
