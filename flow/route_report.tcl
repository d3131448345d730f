# Global routing report

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Move clock guides onto their class's layers, then report them by class
source $::env(SFB_FLOW)/clock_guides.tcl
set classes [clock_net_classes $block]
set leaves [dict get $classes leaf]
set trunks [dict get $classes trunk]

# Sum a net's guide wire by layer. A guide is one global routing cell wide, so its length beyond its width is wire,
# and the square guides of a pin's via stack carry none.
proc guide_wire {net} {
    set wire {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin]))}]
        if {$length > 0} { dict incr wire [[$guide getLayer] getRoutingLevel] $length }
    }
    return $wire
}

# Report each class's guide wire by layer and the nets with wire off their layers
proc report_class {class nets low high} {
    set tech [[ord::get_db] getTech]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set low [[$tech findLayer $low] getRoutingLevel]
    set high [[$tech findLayer $high] getRoutingLevel]
    set totals {}
    set outside {}
    foreach net $nets {
        set off 0
        dict for {level length} [guide_wire $net] {
            dict incr totals $level $length
            if {$level < $low || $level > $high} { incr off $length }
        }
        if {$off} { lappend outside [list [$net getName] $off] }
    }
    set layers {}
    foreach level [lsort -integer [dict keys $totals]] {
        lappend layers [format "%s %.1f" [[$tech findRoutingLayer $level] getName] [expr {[dict get $totals $level] / double($micron)}]]
    }
    set off 0
    foreach entry $outside { incr off [lindex $entry 1] }
    puts "route_report: [llength $nets] $class nets, guide wire in um by layer: [join $layers {, }]"
    puts [format "route_report: %.1f um of $class guide wire off its layers on %d nets" [expr {$off / double($micron)}] [llength $outside]]
    foreach entry [lrange [lsort -integer -decreasing -index 1 $outside] 0 9] {
        puts [format "route_report:   %-64s %8.1f um" [lindex $entry 0] [expr {[lindex $entry 1] / double($micron)}]]
    }
}

set listing [open $::env(SFB_RULES)/clock_layers.txt]
set rules [split [string trim [read $listing]] \n]
close $listing
report_class leaf $leaves {*}[lrange [lindex $rules [lsearch -index 0 $rules leaf]] 1 2]
report_class trunk $trunks {*}[lrange [lindex $rules [lsearch -index 0 $rules trunk]] 1 2]

# Report timing and the clock tree on global routing parasitics
estimate_parasitics -global_routing
source $::env(SFB_FLOW)/stage_report.tcl
stage_report 5_1_grt
source [file dirname $::env(SFB_FLOW)]/scripts/clock_report.tcl
clock_report $::env(REPORTS_DIR)/5_1_grt_clock.rpt
