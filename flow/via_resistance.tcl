# Via resistance of the technology LEF, for estimates and extraction

# The platform's RC file gives each via a tenth of the resistance that the
# technology LEF states, and sign-off extracts with the LEF's value. Long
# wires with many vias then read faster here than at sign-off (1.03 ns of
# slew there against under 0.8 ns here), so the LEF's values are put back.
set tech [ord::get_db_tech]
set handle [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        puts "via resistance: $layer $ohms ohm"
        set cut 0
    }
}
close $handle
