# SRAM placement from the floorplan description's macro records

source flow/plan.tcl

# R0 puts an SRAM's pin edge to the south, MX to the north.
proc place_sram {inst x y orientation} {
    lassign [plan::snap $x $y] x y
    set x [format %.3f $x]
    set y [format %.3f $y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] [[$inst getMaster] getName] at $x $y $orientation"
}

# Each record names one instance of its master; every SRAM of the netlist
# must have a record.
set block [ord::get_db_block]
set placed {}
foreach record [plan::records macro] {
    lassign $record role master name x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        utl::error FLW 24 "$plan::file: macro $role: no instance $name of $master"
    }
    place_sram $inst $x $y $orientation
    dict set placed $name $role
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $placed [$inst getName]]} {
        utl::error FLW 25 "$plan::file: no macro record for [$inst getName]"
    }
}
