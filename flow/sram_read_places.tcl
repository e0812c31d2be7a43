# Read registers and tie cells set down at their SRAM pins before legalization

# Global placement keeps each read flop inside its region but leaves it
# where its loads pull it. Each flop is set in front of its own pin, and
# the legalizer then settles the other cells around them.

source flow/plan.tcl
source flow/sram_reads.tcl

# Cells set in front of their pins, from west to east, each in the first of
# the rows where it clears the cell before it, else where the rows free up first
proc set_down {cells rows} {
    set site_width [plan::um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
    set row_ends [lrepeat [llength $rows] -1e9]
    foreach cell [lsort -real -index 0 $cells] {
        lassign $cell pin_x inst
        set width [plan::um [[$inst getMaster] getWidth]]
        set x [expr {$pin_x - $width / 2}]

        # The nearest row with room, else the row that frees up first
        set row -1
        for {set index 0} {$index < [llength $rows]} {incr index} {
            if {$x >= [lindex $row_ends $index]} {
                set row $index
                break
            }
        }
        if {$row < 0} {
            set row [lsearch -exact $row_ends [tcl::mathfunc::min {*}$row_ends]]
            set x [lindex $row_ends $row]
        }
        lassign [plan::snap [expr {$x + $site_width - 1e-3}] [lindex $rows $row]] x y
        $inst setLocation [plan::dbu $x] [plan::dbu $y]
        lset row_ends $row [expr {$x + $width}]
    }
}

# SRAM input pins held constant by a tie cell of their own
proc tied_pins {sram} {
    set found {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                lassign [pin_xy $iterm] x y
                lappend found [list [plan::um $x] [$driver getInst]]
            }
        }
    }
    return $found
}

# The tie cells go in the first two rows beyond the read rows. Left to the
# placer, the ties of a bank's unused port sat west of the channel mouth, and
# their wires ran along the bank's edge into the channel.
set flops 0
set ties 0
foreach sram [srams] {
    set reads {}
    foreach {pin flop} [sram_reads $sram] {
        lassign [pin_xy $pin] x y
        lappend reads [list [plan::um $x] $flop]
    }
    set_down $reads [sram_read_rows $sram]
    incr flops [llength $reads]
    set tied [tied_pins $sram]
    set_down $tied [sram_read_rows $sram $plan::read_rows 2]
    incr ties [llength $tied]
}
puts "read places: $flops read flops and $ties tie cells set in front of their SRAM pins"
