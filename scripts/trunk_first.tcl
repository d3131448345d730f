# Conformance attempt 3, first half (run conformance-3): route the trunk clock nets alone, with M2 to M5 blocked
# outside a window round each of their pins, and write the result for scripts/conformance.tcl to measure how much trunk
# wire stays below M6. Every other signal net is taken out of the database first, so the result is not a design; the
# second half of the attempt (holding these wires while the other nets are routed) is not scripted.
# Run outside make, from the project's root:
#   IN=<global-routed .odb with guides> OUT=<routed .odb> WINDOW=0.3 ITERS=1 THREADS=6 SFB_FLOW=flow \
#     openroad -exit -no_splash scripts/trunk_first.tcl
# WINDOW is the margin in um round each pin's box; ITERS is the detailed router's last iteration.
read_db $::env(IN)
source $::env(SFB_FLOW)/clock_classes.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set classes [clock_net_classes $block]
set trunk [dict get $classes trunk]
set trunk_names [dict create]
foreach net $trunk { dict set trunk_names [$net getName] 1 }
puts "trunk_first: [llength $trunk] trunk nets, [llength [dict get $classes leaf]] leaf nets"

# Take every other signal net out, so that the router sees only the trunk nets
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $trunk_names [$net getName]]} continue
    odb::dbNet_destroy $net
    incr removed
}
puts "trunk_first: $removed other signal nets removed"

# Windows round every pin of the trunk nets
set w [expr {round($::env(WINDOW) * $dbu)}]
set windows {}
foreach net $trunk {
    foreach iterm [$net getITerms] {
        set b [$iterm getBBox]
        lappend windows [list [expr {[$b xMin] - $w}] [expr {[$b yMin] - $w}] [expr {[$b xMax] + $w}] [expr {[$b yMax] + $w}]]
    }
    foreach bterm [$net getBTerms] {
        set b [$bterm getBBox]
        lappend windows [list [expr {[$b xMin] - $w}] [expr {[$b yMin] - $w}] [expr {[$b xMax] + $w}] [expr {[$b yMax] + $w}]]
    }
}
puts "trunk_first: [llength $windows] pin windows of $::env(WINDOW) um"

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
set count 0
foreach name {M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    foreach r $rects {
        lassign $r xa xb ya yb
        odb::dbObstruction_create $block $layer $xa $ya $xb $yb
        incr count
    }
}
puts "trunk_first: [llength $rects] blocked rectangles a layer, $count obstructions on M2 to M5"

set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7
detailed_route -droute_end_iter $::env(ITERS) -verbose 1 \
    -output_drc $::env(OUT).drc.rpt
write_db $::env(OUT)
