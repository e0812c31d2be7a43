# Edits of a metal-only ECO, as scripts/eco_assign.py lists them: new nets,
# released driver pins, spare pins taken off their ties, and connections

set ::eco_tie_masters {sg13g2_tiehi sg13g2_tielo}
set ::eco_tree_masters {sg13g2_buf_* sg13g2_inv_*}

proc eco_iterm {block inst_name pin} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 100 "ECO edit names cell $inst_name, which the base lacks"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 101 "cell $inst_name has no pin $pin"
    }
    return $iterm
}

proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 102 "ECO edit names net $name, which does not exist"
    }
    return $net
}

# The first cell ahead of a net that is not a buffer or inverter, or the port
proc eco_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set through 0
        foreach pattern $::eco_tree_masters {
            if {[string match $pattern $master]} {
                set through 1
            }
        }
        if {!$through} {
            return [list cell [$inst getName]]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return [list none ""]
}

# Ties and spares are dont_touch: the flag is lifted for an edit and put back
# once all edits are made.
proc eco_free {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::eco_held $object
    }
}

# Makes the edits of a file and returns the nets that they touch, by name,
# and the names of the new nets
proc eco_apply_edits {block path} {
    set ::eco_held {}
    set touched {}
    set new_nets {}
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set count 0
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [split $line " "]
        switch -- [lindex $words 0] {
            net {
                set name [lindex $words 1]
                if {[$block findNet $name] ne "NULL"} {
                    utl::error FLW 103 "ECO net $name exists already"
                }
                set net [odb::dbNet_create $block $name]
                $net setSigType SIGNAL
                lappend new_nets $name
                dict set touched [$net getName] $net
            }
            release {
                lassign [lrange $words 1 end] inst_name pin net_name
                set iterm [eco_iterm $block $inst_name $pin]
                set net [$iterm getNet]
                if {$net eq "NULL" || $net ne [eco_net $block $net_name]} {
                    utl::error FLW 104 "$inst_name/$pin is not on net $net_name"
                }
                eco_free $net
                eco_free [$iterm getInst]
                $iterm disconnect
                dict set touched [$net getName] $net
            }
            untie {
                lassign [lrange $words 1 end] inst_name pin
                set iterm [eco_iterm $block $inst_name $pin]
                set net [$iterm getNet]
                set tied 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[[[$other getInst] getMaster] getName] in $::eco_tie_masters} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    utl::error FLW 105 "spare pin $inst_name/$pin is not on a tie cell"
                }
                eco_free $net
                eco_free [$iterm getInst]
                $iterm disconnect
                dict set touched [$net getName] $net
            }
            connect {
                lassign [lrange $words 1 end] inst_name pin net_name
                set iterm [eco_iterm $block $inst_name $pin]
                set net [eco_net $block $net_name]
                if {[$iterm getNet] ne "NULL"} {
                    utl::error FLW 106 "$inst_name/$pin is still on net [[$iterm getNet] getName]"
                }
                eco_free $net
                eco_free [$iterm getInst]
                $iterm connect $net
                dict set touched [$net getName] $net
            }
            flop {
                # a new register sits behind a spare clock gate on the clock
                # tree, and on the same reset as its neighbours in the RTL
                lassign [lrange $words 1 end] inst_name clock reference
                set clock_root [eco_root [[eco_iterm $block $inst_name CLK] getNet]]
                if {[lindex $clock_root 0] eq "cell" && [string match spare_* [lindex $clock_root 1]]} {
                    set gate [$block findInst [lindex $clock_root 1]]
                    if {[$gate findITerm CLK] ne "NULL" && [[$gate findITerm CLK] getNet] ne "NULL"} {
                        set clock_root [eco_root [[$gate findITerm CLK] getNet]]
                    }
                }
                if {$clock_root ne [list port $clock]} {
                    utl::error FLW 107 "spare flip-flop $inst_name is clocked from [join $clock_root], not the free-running $clock"
                }
                set reset_root [eco_root [[eco_iterm $block $inst_name RESET_B] getNet]]
                set reference_root [eco_root [[eco_iterm $block $reference RESET_B] getNet]]
                if {$reset_root ne $reference_root || [lindex $reset_root 0] eq "none"} {
                    utl::error FLW 108 "spare flip-flop $inst_name is reset from [join $reset_root], $reference from [join $reference_root]"
                }
                puts "ECO: $inst_name on $clock and the reset of $reference ([lindex $reset_root 1])"
            }
            default {
                utl::error FLW 109 "unknown ECO edit: $line"
            }
        }
        incr count
    }
    foreach object $::eco_held {
        $object setDoNotTouch 1
    }
    puts "ECO: $count edits, [llength $new_nets] new nets, [dict size $touched] nets touched"
    return [list $touched $new_nets]
}
