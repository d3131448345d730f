# Route the clock trunk nets before every other net, so that they stay on M6 and M7 apart from via stacks to their pins
#
# The detailed router has no layer range for one net, and it keeps to a guide's footprint but not its layer (runs
# guides-1, release-1 to release-3). This step routes the trunk nets alone on the global-routed database: the guides of
# every other net that has no wires yet are taken off for the step, so that the router leaves those nets unrouted; and
# M2 to M5 are blocked everywhere but in a window round each pin of the nets of the step. A window is at most WINDOW um
# wide on each side of its pin and stops short of the middle between it and any other pin of a cell on a trunk net, so
# that two pins of a net cannot be joined below M6 and the pins of the nets routed later keep their access, unless
# they lie so close that each window would fall under 0.1 um, which pin access needs (run conformance-4: with M2 for
# vias only and windows down to 0.02 um, two nets found no path). The step then takes the blockages off, gives the
# other nets their guides back and writes the database.
#
# ROUND selects the nets of the step by their depth in the tree, counted in cells from the clock pin: 0 for even
# depths, 1 for odd depths, all for every trunk net. A buffer's or clock gate's input and output pins lie about 0.1 um
# apart, so their windows touch; routed in two rounds, a net's windows never touch those of the next level's nets
# (run conformance-4: chains of touching windows of different nets let the router join two pins of one net on M2 and
# M3). flow/trunk_fix.py then marks the wires of the round FIXED, so that later rounds and the full detailed route
# keep them (run conformance-6). The names of the round's nets, and of the earlier nets that it could route again, are
# written to OUT.nets.
#
# Run in a process of its own, from the project's root:
#   IN=<.odb> OUT=<.odb> WINDOW=0.3 ITERS=3 THREADS=8 ROUND=0 SFB_FLOW=flow openroad -exit -no_splash flow/trunk_route.tcl
# WINDOW is the largest margin in um round each pin's box; ITERS is the detailed router's last iteration.

read_db $::env(IN)
source $::env(SFB_FLOW)/clock_classes.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set classes [clock_net_classes $block]
set trunk [dict get $classes trunk]
set trunk_names [dict create]
foreach net $trunk { dict set trunk_names [$net getName] 1 }

# Depth of a trunk net: 0 where a block pin drives it, else one more than the trunk net into its driver
proc trunk_depth {net} {
    global trunk_names depth_of
    set name [$net getName]
    if {[info exists depth_of($name)]} { return $depth_of($name) }
    set depth_of($name) 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set in [$iterm getNet]
            if {$in ne "NULL" && [dict exists $trunk_names [$in getName]]} {
                set depth_of($name) [expr {[trunk_depth $in] + 1}]
                break
            }
        }
    }
    return $depth_of($name)
}
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : "all"}]
if {$round ni {0 1 all}} { error "trunk_route: ROUND is $round, not 0, 1 or all" }
set nets {}
foreach net $trunk {
    if {$round eq "all" || [trunk_depth $net] % 2 == $round} { lappend nets $net }
}
set net_names [dict create]
foreach net $nets { dict set net_names [$net getName] 1 }
# Nets of an earlier round whose wires were left ROUTED (flow/trunk_fix.py) may be routed again in this round: their
# pins get windows too
set open_nets $nets
set reopened 0
foreach net $trunk {
    if {[dict exists $net_names [$net getName]] || [$net getWire] eq "NULL"} continue
    if {[$net getWireType] ne "FIXED"} { lappend open_nets $net; incr reopened }
}
set open_names [dict create]
foreach net $open_nets { dict set open_names [$net getName] 1 }
puts "trunk_route: [llength $trunk] trunk nets, [llength [dict get $classes leaf]] leaf nets; round $round routes [llength $nets], with windows for $reopened routed but not fixed"

# Take the guides off every other signal net that has no wires yet, and keep them to give back
set saved_guides {}
set hidden 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $net_names [$net getName]]} {
        if {[$net getWire] ne "NULL"} { error "trunk_route: [$net getName] is already routed" }
        continue
    }
    if {[$net getWire] ne "NULL"} {
        if {![dict exists $trunk_names [$net getName]]} { error "trunk_route: [$net getName] is already routed" }
        continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    foreach guide $guides {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        lappend saved_guides [list $net [$guide getLayer] $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                  [$guide isCongested]]
        odb::dbGuide_destroy $guide
    }
    incr hidden
}
puts "trunk_route: guides of $hidden other nets taken off ([llength $saved_guides] guides)"

# Pin boxes of each trunk net
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set b [$iterm getBBox]
        lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    foreach bterm [$net getBTerms] {
        set b [$bterm getBBox]
        lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    return $boxes
}

# Gap between two boxes along the axis that separates them most (0 where they overlap)
proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {max($dx, $dy)}]
}

# Windows: each pin's box of the round's nets grown by WINDOW, or by less where another pin of a cell on a trunk net is
# near, leaving at least a blocked strip of SEPARATION between the window and that pin's window. Windows of different
# nets must not touch either: a chain of them would let the router join two pins of one net below M6 (run
# conformance-4, first try); and a trunk wire over the output pin of a leaf net's driver would take that pin's access
# once the wire is fixed.
set w_max [expr {round($::env(WINDOW) * $dbu)}]
set separation [expr {round(0.05 * $dbu)}]
set w_min [expr {round(0.1 * $dbu)}]
set pins {}
set own {}
set seen_iterms [dict create]
foreach net $open_nets {
    foreach box [pin_boxes $net] { lappend pins $box; lappend own 1 }
}
# In two rounds, the other pins of the cells on trunk nets are kept clear too; one round (ROUND all, the step of
# release 1.1) narrows windows by trunk pins only
foreach net [expr {$round eq "all" ? {} : $trunk}] {
    foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
            if {[$other getSigType] in {POWER GROUND}} continue
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [dict exists $open_names [$other_net getName]]} continue
            set key [[$other getInst] getName]/[[$other getMTerm] getName]
            if {[dict exists $seen_iterms $key]} continue
            dict set seen_iterms $key 1
            set b [$other getBBox]
            lappend pins [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
            lappend own 0
        }
    }
    foreach bterm [$net getBTerms] {
        if {[dict exists $open_names [$net getName]]} continue
        set b [$bterm getBBox]
        lappend pins [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        lappend own 0
    }
}
# Bin the pins on a 2 um grid, so that each pin is compared with its neighbours only
set bin [expr {2 * $dbu}]
array unset pin_bins
set index 0
foreach box $pins {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} { lappend pin_bins($bx,$by) $index }
    }
    incr index
}
set windows {}
set narrowed 0
set index -1
foreach box $pins {
    incr index
    if {![lindex $own $index]} continue
    lassign $box x0 y0 x1 y1
    set w $w_max
    set seen [dict create]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin + 1} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin + 1} {incr by} {
            if {![info exists pin_bins($bx,$by)]} continue
            foreach other $pin_bins($bx,$by) {
                if {$other == $index || [dict exists $seen $other]} continue
                dict set seen $other 1
                set gap [box_gap $box [lindex $pins $other]]
                set w [expr {min($w, max($w_min, ($gap - $separation) / 2))}]
            }
        }
    }
    if {$w < $w_max} { incr narrowed }
    lappend windows [list [expr {$x0 - $w}] [expr {$y0 - $w}] [expr {$x1 + $w}] [expr {$y1 + $w}]]
}
puts "trunk_route: [llength $windows] pin windows of at most $::env(WINDOW) um, $narrowed narrowed by a near pin, [expr {[llength $pins] - [llength $windows]}] other pins kept clear"

# The die less the windows, as rectangles: slabs between every window edge in y, merged upward where equal
set die [$block getDieArea]
set X0 [$die xMin]; set X1 [$die xMax]; set Y0 [$die yMin]; set Y1 [$die yMax]
set ys [list $Y0 $Y1]
foreach win $windows {
    lassign $win a b c d
    lappend ys [expr {max($Y0, min($Y1, $b))}] [expr {max($Y0, min($Y1, $d))}]
}
set ys [lsort -integer -unique $ys]
set rects {}
set open [dict create]
for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set ya [lindex $ys $i]; set yb [lindex $ys [expr {$i + 1}]]
    set spans {}
    foreach win $windows {
        lassign $win a b c d
        if {$b <= $ya && $d >= $yb} { lappend spans [list [expr {max($X0, $a)}] [expr {min($X1, $c)}]] }
    }
    set spans [lsort -integer -index 0 $spans]
    set free {}
    set x $X0
    foreach s $spans {
        lassign $s a c
        if {$a > $x} { lappend free [list $x $a] }
        set x [expr {max($x, $c)}]
    }
    if {$x < $X1} { lappend free [list $x $X1] }
    set next [dict create]
    foreach f $free {
        if {[dict exists $open $f]} {
            dict set next $f [dict get $open $f]
            dict unset open $f
        } else {
            dict set next $f $ya
        }
    }
    dict for {f y} $open { lappend rects [list {*}$f $y $ya] }
    set open $next
}
dict for {f y} $open { lappend rects [list {*}$f $y $Y1] }
set blockages {}
foreach name {M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    foreach r $rects {
        lassign $r xa xb ya yb
        lappend blockages [odb::dbObstruction_create $block $layer $xa $ya $xb $yb]
    }
}
puts "trunk_route: [llength $rects] blocked rectangles a layer, [llength $blockages] blockages on M2 to M5"

set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7
detailed_route -droute_end_iter $::env(ITERS) -verbose 1 -output_drc $::env(OUT).drc.rpt

# Take the blockages off and give the other nets their guides back
foreach obstruction $blockages { odb::dbObstruction_destroy $obstruction }
foreach entry $saved_guides {
    lassign $entry net layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
}
set routed 0
foreach net $nets { if {[$net getWire] ne "NULL"} { incr routed } }
puts "trunk_route: $routed of [llength $nets] nets of round $round routed, guides given back to $hidden nets"
if {$routed != [llength $nets]} { error "trunk_route: [expr {[llength $nets] - $routed}] nets of round $round without wires" }
set list [open $::env(OUT).nets w]
foreach net $open_nets { puts $list [$net getName] }
close $list
write_db $::env(OUT)
