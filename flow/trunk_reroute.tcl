# Clock trunk nets routed again where the router tapered their rule or
# left them on a low layer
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
# TRUNK_REROUTE_ROUNDS rounds.
#
# A trunk net, one that drives clock buffers and no register, is also routed
# again where a piece of it below Metal4 runs longer than TRUNK_ACCESS_UM
# along its centre line, the own check's pin access: route-107's
# clknet_leaf_108_clk_core, a leaf that came to drive a skew ECO buffer, kept
# 2.9 um of Metal3 to that buffer's pin, and routed again it took 0.5 um.
#
# Where the trunk runs on Metal4 along its driver's upright Metal1 pin, the
# router tapers it over the pin's whole length, and with the site and the
# Metal4 track both 0.48 um wide, no placement or plain reroute moves it
# (route-107's clknet_2_1__f__00791_: 2.36 um in every round). A net tapered
# again after a round of its own is therefore routed with its tapered pieces'
# tracks blocked, so that the router takes the pin from the side; the
# blockages are removed once it has routed. A tapered piece within the own
# check's allowance of TRUNK_ACCESS_UM is only routed again plainly: on
# route-139 the blocked rounds took clknet_3_4_0__00455_ from 1.81 um of
# taper on Metal4 to 2.50 and then 3.14 um, each beside the track blocked
# before. Nets left over are listed by name; the own clock trunk check
# (scripts/clock_trunks.py) judges them.
#
# The flow sources this inside a procedure: the procedures use no globals.

# Whether a net drives clock buffers and no register, as the own check counts a trunk
proc trunk_net {net} {
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_antenna} $master] || [regexp {^RM_IHPSG13_} $master]} continue
        if {[regexp {^sg13g2_s?lgcp} $master]} continue
        if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} {
            set buffers 1
            continue
        }
        return 0
    }
    return $buffers
}

# Pieces of a net's wire that break the rule: narrow pieces on Metal4 and
# Metal5 longer than allowance_um, and for a trunk net pieces below Metal4
# longer than access_um along their centre line. Each is a list of layer,
# box and length in um.
proc trunk_faults {block net allowance_um access_um} {
    set units [$block getDbUnitsPerMicron]
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$rule eq "NULL" || $wire eq "NULL"} {
        return {}
    }
    set trunk [trunk_net $net]
    set faults {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set name [$layer getName]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {max([$shape getDX], [$shape getDY])}]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$name in {Metal4 Metal5}} {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL" && $width < [$layer_rule getWidth] && $length > $allowance_um * $units} {
                lappend faults [list $layer $box [expr {double($length) / $units}] tapered]
            }
        } elseif {$trunk && $name in {Metal1 Metal2 Metal3} && $length - $width > $access_um * $units} {
            lappend faults [list $layer $box [expr {double($length - $width) / $units}] low]
        }
    }
    return $faults
}

proc tapered_trunks {block allowance_um access_um} {
    set found {}
    foreach net [$block getNets] {
        set faults [trunk_faults $block $net $allowance_um $access_um]
        if {[llength $faults]} {
            lappend found $net $faults
        }
    }
    return $found
}

proc reroute_tapered_trunks {block route_arguments} {
    set allowance $::env(TRUNK_TAPER_UM)
    set access $::env(TRUNK_ACCESS_UM)
    set rounds $::env(TRUNK_REROUTE_ROUNDS)
    set routed {}
    for {set round 1} {1} {incr round} {
        set tapered [tapered_trunks $block $allowance $access]
        if {![llength $tapered]} {
            puts "trunk reroute: no clock trunk net has a tapered piece over $allowance um on Metal4 or Metal5, or a piece over $access um below Metal4"
            return 0
        }
        foreach {net faults} $tapered {
            foreach fault $faults {
                lassign $fault layer box length kind
                puts [format "trunk reroute: round %d: %s has a %s piece of %.2f um on %s" \
                    $round [$net getName] [expr {$kind eq "low" ? "low-layer" : "tapered"}] $length [$layer getName]]
            }
        }
        if {$round > $rounds} {
            puts "trunk reroute: [expr {[llength $tapered] / 2}] clock trunk nets stay tapered or low after $rounds rounds"
            return [expr {[llength $tapered] / 2}]
        }
        # A net tapered again after a round of its own has its tapered tracks blocked
        set blockages {}
        foreach {net faults} $tapered {
            if {[lsearch -exact $routed $net] < 0} continue
            foreach fault $faults {
                lassign $fault layer box length kind
                if {$kind ne "tapered" || $length <= $::env(TRUNK_ACCESS_UM)} continue
                lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
                puts [format "trunk reroute: round %d: %s routed with %s blocked at %s" $round [$net getName] \
                    [$layer getName] [lmap value $box { format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}] }]]
            }
        }
        global_route -start_incremental
        foreach {net faults} $tapered {
            odb::dbWire_destroy [$net getWire]
            lappend routed $net
        }
        global_route -end_incremental
        detailed_route {*}$route_arguments
        foreach blockage $blockages {
            odb::dbObstruction_destroy $blockage
        }
    }
}
