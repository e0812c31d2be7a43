# Placement regions: read registers at their SRAM pins, report queue by the DSP pins

# Read registers
# The DOUT pins of a macro are cut into runs no wider than region_span, and
# each run gets a region over the read rows just outside the halo, in front
# of those pins and at most region_span beyond them. The flops that the run
# feeds join the region's group. A single region along the whole edge let
# the flops drift tens of microns towards their loads. The placer closes a
# region that holds cells to every other cell, clock and repair buffers
# included, so the regions cover only the rows in front of the pins.

source flow/plan.tcl
source flow/sram_reads.tcl

set region_span 20.0

set block [ord::get_db_block]
set row_height [plan::um [[[lindex [$block getRows] 0] getSite] getHeight]]
lassign [plan::core] core_left core_bottom core_right

set region_count 0
set flop_count 0
foreach sram [srams] {
    set reads [sram_reads $sram]
    if {![llength $reads]} {
        utl::warn FLW 50 "[$sram getName]: no read flop behind its DOUT pins"
        continue
    }
    set rows [sram_read_rows $sram]
    set low [tcl::mathfunc::min {*}$rows]
    set high [expr {[tcl::mathfunc::max {*}$rows] + $row_height}]

    # Runs of pins from west to east
    set pins {}
    foreach {pin flop} $reads {
        lassign [pin_xy $pin] x y
        lappend pins [list [plan::um $x] $flop]
    }
    set runs {}
    set run {}
    foreach pin [lsort -real -index 0 $pins] {
        if {[llength $run] && [lindex $pin 0] - [lindex $run 0 0] > $region_span} {
            lappend runs $run
            set run {}
        }
        lappend run $pin
    }
    lappend runs $run

    # Neighbouring regions meet halfway between their pins
    set index 0
    set previous ""
    foreach run $runs {
        set first [lindex $run 0 0]
        set last [lindex $run end 0]
        set left_edge [expr {$first - $region_span}]
        if {$previous ne ""} {
            set left_edge [expr {max($left_edge, ($previous + $first) / 2)}]
        }
        set right_edge [expr {$last + $region_span}]
        set next [lindex $runs [expr {$index + 1}] 0 0]
        if {$next ne ""} {
            set right_edge [expr {min($right_edge, ($last + $next) / 2)}]
        }
        set x1 [lindex [plan::snap [expr {max($left_edge, $core_left)}] $low] 0]
        set x2 [lindex [plan::snap [expr {min($right_edge, $core_right)}] $low] 0]

        set name "[string map {. _ \[ _ \] _ \\ {}} [$sram getName]]_read_$index"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [plan::dbu $x1] [plan::dbu $low] [plan::dbu $x2] [plan::dbu $high]
        set group [odb::dbGroup_create $region $name]
        foreach pin $run {
            $group addInst [lindex $pin 1]
            incr flop_count
        }
        incr region_count
        incr index
        set previous $last
    }
    puts [format "read regions: %s, %d read flops in %d regions, y %.2f to %.2f um" \
        [$sram getName] [expr {[llength $reads] / 2}] $index $low $high]
}
puts "read regions: $flop_count read flops in $region_count regions"

# Report queue and through-bus stages
# Left free, the placer put the report queue in the sample band beside the
# measurement logic that fills it, and the DSP port's wires ran up the east
# edge past every bank, where they overflowed. The queue's registers are held
# by the DSP pins, as the floorplan plans. Left free, both stages of the bus
# went to the south band beside the channel estimates, and the wire from the
# north pins to the first stage ran the whole height of the block inside the
# input budget. Each stage is held within the first rows of its own edge,
# under its pins, so that the top sees a short path at both ends and the
# long wire lies between the two stages. Each region record gives a box,
# whose south-west corner moves onto the site grid, and the patterns of the
# cells that it holds. A region is closed to every other cell, and the clock buffers,
# hold buffers and read multiplexers need rows among its cells, so the box
# is cut into stripes of region_rows rows with one free row between.
set region_rows 2
foreach record [plan::records region] {
    lassign $record name pattern x1 y1 x2 y2
    lassign [plan::snap $x1 $y1] x1 y1
    set region [odb::dbRegion_create $block $name]
    set stripes 0
    for {set y $y1} {$y + $region_rows * $row_height <= $y2 + 1e-6} {set y [expr {$y + ($region_rows + 1) * $row_height}]} {
        odb::dbBox_create $region [plan::dbu $x1] [plan::dbu $y] [plan::dbu $x2] [plan::dbu [expr {$y + $region_rows * $row_height}]]
        incr stripes
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        foreach one $pattern {
            if {[string match $one [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} {
        utl::error FLW 29 "$plan::file: region $name holds no cell matching $pattern"
    }
    puts [format "region %s: %d cells of %s in %d stripes, x %.2f to %.2f, y %.2f to %.2f um" \
        $name $count $pattern $stripes $x1 $x2 $y1 $y2]
}
