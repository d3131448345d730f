# Clock insertion delay and skew

# Walk from a clock pin up through buffers to the clock gate or port that feeds it
proc clock_group {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return port
}

# List the register and SRAM clock pins of a clock with their groups: the clock gate or port that feeds a register, or
# the SRAM itself
proc clock_sinks {clock} {
    set sinks {}
    set seen {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} continue
        dict set seen [get_full_name $pin] 1
        lappend sinks [list $pin [clock_group [sta::sta_to_db_pin $pin]]]
    }
    foreach memory [get_cells -filter is_memory] {
        foreach pin [get_pins -of_objects $memory -filter "direction==input"] {
            if {$clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} continue
            lappend sinks [list $pin "[get_full_name $memory] (SRAM)"]
        }
    }
    return $sinks
}

# Report the arrival of the rising edge at every register and SRAM clock pin of a clock, and return the limits that
# it exceeds. The late arrival is taken at the slow corner and the early one at the fast corner, both with the SDC's
# on-chip variation derates.
proc clock_report {path {clock clk_core} {skew_limit 80} {insertion_limit 350}} {
    set groups {}
    set late {}
    set early {}
    foreach sink [clock_sinks $clock] {
        lassign $sink pin group
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        dict lappend groups $group [list $slow $fast]
        lappend late [list $slow [get_full_name $pin]]
        lappend early [list $fast [get_full_name $pin]]
    }
    set late [lsort -real -index 0 $late]
    set early [lsort -real -index 0 $early]

    set report [open $path w]
    set lines {}
    lappend lines [format "%-52s %6s %8s %8s %8s %8s %8s" "$clock group" pins "SS min" "SS mean" "SS max" "FF min" "FF max"]
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        set slow [lmap value $values {lindex $value 0}]
        set fast [lmap value $values {lindex $value 1}]
        lappend lines [format "%-52s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $values] \
                           [tcl::mathfunc::min {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] \
                           [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
    }
    set slow_skew [expr {[lindex $late end 0] - [lindex $late 0 0]}]
    set fast_skew [expr {[lindex $early end 0] - [lindex $early 0 0]}]
    lappend lines ""
    lappend lines [format "SS: %d pins, insertion %.1f to %.1f ps, skew %.1f ps (earliest %s, latest %s)" [llength $late] \
                       [lindex $late 0 0] [lindex $late end 0] $slow_skew [lindex $late 0 1] [lindex $late end 1]]
    lappend lines [format "FF: %d pins, insertion %.1f to %.1f ps, skew %.1f ps (earliest %s, latest %s)" [llength $early] \
                       [lindex $early 0 0] [lindex $early end 0] $fast_skew [lindex $early 0 1] [lindex $early end 1]]
    set failures {}
    foreach {name value limit} [list skew $slow_skew $skew_limit insertion [lindex $late end 0] $insertion_limit] {
        set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} { lappend failures $name }
        lappend lines [format "%s %s %.1f ps at SS against %d ps" $verdict $name $value $limit]
    }
    foreach line $lines {
        puts "clock_report: $line"
        puts $report $line
    }
    close $report
    return $failures
}
