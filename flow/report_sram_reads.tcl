# SRAM read registers: distance to their DOUT pins, buffers on DOUT; SRAM clock leaves

source flow/plan.tcl
source flow/sram_reads.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(REPORT) w]
set misses {}

proc say {line} {
    puts $::out $line
    puts $line
}

say [format "%-44s %5s %8s %8s %9s  %s" sram reads "mean um" "worst um" buffered "registers on the clock leaf"]
foreach sram [srams] {
    set reads [sram_reads $sram]
    set name [$sram getName]
    set total 0.0
    set worst 0.0
    set worst_flop ""
    set buffered 0
    foreach {pin flop} $reads {
        lassign [pin_xy $pin] pin_x pin_y
        set box [$flop getBBox]
        set flop_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set flop_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distance [expr {(abs($flop_x - $pin_x) + abs($flop_y - $pin_y)) / $micron}]
        set total [expr {$total + $distance}]
        if {$distance > $worst} {
            set worst $distance
            set worst_flop [$flop getName]
        }

        # Only the flop's D and antenna diodes may hang on a DOUT net
        set net [$pin getNet]
        foreach iterm [$net getITerms] {
            if {$iterm eq $pin || [$iterm getInst] eq $flop} continue
            if {![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
                incr buffered
                break
            }
        }
    }
    set count [expr {[llength $reads] / 2}]
    if {!$count} {
        lappend misses "$name has no read flop"
        continue
    }

    # Each clock pin on a net that clocks no register; clock gates may share it
    set shared {}
    foreach pin [sram_clock_pins $sram] {
        set net [$pin getNet]
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
                incr registers
            }
        }
        lappend shared "[[$pin getMTerm] getName] $registers"
        if {$registers} {
            lappend misses "$name [[$pin getMTerm] getName] is on [$net getName], which also clocks $registers registers"
        }
    }
    say [format "%-44s %5d %8.1f %8.1f %9d  %s" $name $count [expr {$total / $count}] $worst $buffered [join $shared ", "]]
    if {$worst > $plan::read_reach} {
        lappend misses [format "%s: read flop %s stands %.1f um from its DOUT pin, over %.0f um" \
            $name $worst_flop $worst $plan::read_reach]
    }
    if {$buffered} {
        lappend misses "$name: $buffered DOUT nets carry more than their read flop"
    }
}

foreach miss $misses {
    say "FAIL $miss"
}
say [expr {[llength $misses] ? "sram reads: FAIL" : "sram reads: PASS"}]
close $out
if {[llength $misses]} {
    utl::error FLW 51 "[llength $misses] SRAM read checks failed"
}
