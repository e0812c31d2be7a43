# Scan flops in place of plain ones, enables on scan_en; the chains are stitched after placement

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# The scan twins have two more pins, which dbInst swapMaster refuses, so each
# flop is made again under its own name with the same connections.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} {
        if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK" && ![string match *slgcp* $master]} {
            utl::error FLW 1 "no scan twin for [$inst getName] ($master)"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"

# Clock gates open in shift
# Synthesis ties the test enable of the gates that it infers low. Each gate's
# SCE moves to scan_en, and a tie cell left without loads goes.
set opened 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set ties [[$iterm getInst] getName] $net
            }
        }
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr opened
}
set removed 0
dict for {name net} $ties {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "scan swap: $opened clock gates take scan_en on SCE, $removed tie cells removed"
