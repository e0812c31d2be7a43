# Every supply pin on its net, and each supply net one connected grid

set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr loose
        }
    }
}
if {$loose} {
    utl::error FLW 30 "$loose supply pins are not connected"
}

foreach net {VDD VSS} {
    if {[info exists ::env(STAGE_PLACED)]} {
        check_power_grid -net $net
    } else {
        check_power_grid -net $net -floorplanning
    }
}
puts "supply check: every supply pin connected, VDD and VSS grids whole"
