# Routing ECO after the routed repair

# A net whose routing the sign-off check marks, while the router's own check
# and the kit's DRC deck pass it, is routed again here with Metal1 blocked in
# a box on its driver's pin, so that the router takes the pin elsewhere, and
# the blockage is removed afterwards. Each entry gives the net, its driver
# and the blocked box in um, which must lie on the driver. Route-25 needed
# one (runs/signoff-2.rst); the layout with clock gates has none so far.
# Then clock trunk nets that the router tapered beyond pin access are routed
# again (flow/trunk_reroute.tcl).
set eco_reroutes {}
set block [ord::get_db_block]
if {![llength $eco_reroutes]} {
    puts "ECO: no net to route again"
    source flow/trunk_reroute.tcl
    reroute_tapered_trunks $block {-droute_end_iter 64 -verbose 1}
    return
}

set metal1 [[ord::get_db_tech] findLayer Metal1]
set units [$block getDbUnitsPerMicron]
set blockages {}
set eco_nets {}
foreach {name driver box} $eco_reroutes {
    set net [$block findNet $name]
    set inst [$block findInst $driver]
    if {$net eq "NULL" || $inst eq "NULL"} {
        error "ECO net $name or its driver $driver is not in the design"
    }
    if {[lsearch [lmap iterm [$net getITerms] { [$iterm getInst] getName }] $driver] < 0} {
        error "ECO net $name is not driven by $driver"
    }
    lassign [lmap value $box { expr {round($value * $units)} }] x1 y1 x2 y2
    set cell [$inst getBBox]
    if {$x1 < [$cell xMin] || $x2 > [$cell xMax] || $y1 < [$cell yMin] || $y2 > [$cell yMax]} {
        error "ECO blockage $box for $name lies off its driver $driver"
    }
    lappend blockages [odb::dbObstruction_create $block $metal1 $x1 $y1 $x2 $y2]
    lappend eco_nets $net
    odb::dbWire_destroy [$net getWire]
}

detailed_route -droute_end_iter 64 -verbose 1

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
foreach net $eco_nets {
    if {[$net getWire] eq "NULL"} {
        error "ECO net [$net getName] is not routed"
    }
    puts "ECO: [$net getName] routed again"
}

source flow/trunk_reroute.tcl
reroute_tapered_trunks $block {-droute_end_iter 64 -verbose 1}
