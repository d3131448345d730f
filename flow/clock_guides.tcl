# Move clock route guides onto their class's layers after global routing
#
# The global router gives its clock layer range to the nets that it takes for trunk nets, and it takes a net that
# drives clock gates for a leaf and one that drives SRAM clock pins for a trunk, so that some trunk guides lay on M4
# and M5 and some leaf guides on M6 (run signoff-3: 254.2 um of trunk guide wire on 11 nets and 43.3 um of leaf guide
# wire on 3 nets). The detailed router keeps to its guides, so this script moves every guide that carries wire, one
# global routing cell wide and longer than wide, to the layer of the same direction inside the class's range, two
# levels at a time. Square guides, the via stacks at pins and bends, stay where they are. Each moved guide gets
# square guides at both ends on every layer between its old and new layer, so that its via stacks have guides.

source $::env(SFB_FLOW)/clock_classes.tcl

proc clock_guides_move {block nets low high} {
    set tech [[ord::get_db] getTech]
    set moved 0
    set length 0
    foreach net $nets {
        foreach guide [$net getGuides] {
            set level [[$guide getLayer] getRoutingLevel]
            if {$level >= $low && $level <= $high} continue
            set box [$guide getBox]
            set width [expr {min([$box dx], [$box dy])}]
            if {[$box dx] == [$box dy]} continue
            set target $level
            while {$target < $low} { incr target 2 }
            while {$target > $high} { incr target -2 }
            if {$target < $low || $target > $high} {
                error "clock_guides: no layer of [[$guide getLayer] getName]'s direction between levels $low and $high"
            }
            set layer [$tech findRoutingLayer $target]
            set congested [$guide isCongested]
            set ends [list \
                [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [expr {[$box yMin] + $width}]] \
                [odb::new_Rect [expr {[$box xMax] - $width}] [expr {[$box yMax] - $width}] [$box xMax] [$box yMax]]]
            odb::dbGuide_destroy $guide
            odb::dbGuide_create $net $layer $layer $box $congested
            foreach end $ends {
                for {set step [expr {min($level, $target)}]} {$step <= max($level, $target)} {incr step} {
                    if {$step == $target} continue
                    set square [$tech findRoutingLayer $step]
                    odb::dbGuide_create $net $square $square $end 0
                }
            }
            incr moved
            incr length [expr {max([$box dx], [$box dy]) - $width}]
        }
    }
    return [list $moved $length]
}

set clock_guides_block [ord::get_db_block]
set clock_guides_classes [clock_net_classes $clock_guides_block]
set clock_guides_micron [$clock_guides_block getDbUnitsPerMicron]
foreach class {trunk leaf} {
    lassign [clock_class_levels $::env(SFB_RULES)/clock_layers.txt $class] low high
    lassign [clock_guides_move $clock_guides_block [dict get $clock_guides_classes $class] $low $high] moved length
    puts [format "clock_guides: %d %s guides moved onto levels %d to %d, %.1f um of guide wire" \
              $moved $class $low $high [expr {$length / double($clock_guides_micron)}]]
}
