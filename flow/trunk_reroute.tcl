# Clock trunk nets routed again where the router tapered their rule
#
# Where the router cannot keep a non-default rule's width and spacing, it
# writes the wire there at the default width, marked as taper, and warns
# only by count (DRT-9919, DRT-9920). Near a pin that is pin access; along
# a trunk it breaks the double-width rule. Route-96 had 13.5 um of Metal4 and
# Metal5 at 0.2 um on clknet_leaf_38_clk_core, on the way from its trunk to a
# clock gate (DR-38), and route-74 had 76 um on a clk_ring trunk (DR-33).
# Routed again alone, with every other wire in place, that net kept its rule
# whole. So each trunk net with a narrow piece on Metal4 or Metal5 longer
# than TRUNK_TAPER_UM loses its wires and is routed again, for up to
# TRUNK_REROUTE_ROUNDS rounds. Nets left tapered are listed by name; the own
# clock trunk check (scripts/clock_trunks.py, 2 um of pin access) judges them.
#
# The flow sources this inside a procedure: the procedures use no globals.

proc tapered_trunks {block allowance_um} {
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set layers {}
    foreach name {Metal4 Metal5} {
        lappend layers [$tech findLayer $name]
    }
    set found {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        set wire [$net getWire]
        if {$rule eq "NULL" || $wire eq "NULL"} continue
        set longest 0
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[lsearch -exact $layers $layer] < 0} continue
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} continue
            set width [expr {min([$shape getDX], [$shape getDY])}]
            set length [expr {max([$shape getDX], [$shape getDY])}]
            if {$width < [$layer_rule getWidth] && $length > $longest} {
                set longest $length
            }
        }
        if {$longest > $allowance_um * $units} {
            lappend found $net [expr {double($longest) / $units}]
        }
    }
    return $found
}

proc reroute_tapered_trunks {block route_arguments} {
    set allowance $::env(TRUNK_TAPER_UM)
    set rounds $::env(TRUNK_REROUTE_ROUNDS)
    for {set round 1} {1} {incr round} {
        set tapered [tapered_trunks $block $allowance]
        if {![llength $tapered]} {
            puts "trunk reroute: no clock trunk net has a tapered piece over $allowance um on Metal4 or Metal5"
            return 0
        }
        foreach {net length} $tapered {
            puts [format "trunk reroute: round %d: %s has a tapered piece of %.2f um" $round [$net getName] $length]
        }
        if {$round > $rounds} {
            puts "trunk reroute: [expr {[llength $tapered] / 2}] clock trunk nets stay tapered after $rounds rounds"
            return [expr {[llength $tapered] / 2}]
        }
        global_route -start_incremental
        foreach {net length} $tapered {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route {*}$route_arguments
    }
}
