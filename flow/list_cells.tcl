# Instances and masters of one layout database, for the cell growth report

read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CELL_LIST) w]

foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
        puts $out [join [list master [$master getName] [format %.4f $area] [$master getType]] \t]
    }
}
foreach inst [$block getInsts] {
    puts $out [join [list inst [$inst getName] [[$inst getMaster] getName]] \t]
}
puts $out "end\t[llength [$block getInsts]]"
close $out
puts "cell list: [llength [$block getInsts]] instances of [$block getName] in $::env(CELL_LIST)"
