# Clock net classes of the manufacturability rules: a clock net that reaches a register or SRAM clock pin is a leaf,
# one that drives only buffers, inverters and clock gates is trunk. Returns a dict with keys leaf and trunk.
proc clock_net_classes {block} {
    set classes [dict create leaf {} trunk {}]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
        }
        dict lappend classes [expr {$leaf ? "leaf" : "trunk"}] $net
    }
    return $classes
}

# The layer range of a class from the rules listing, as routing levels
proc clock_class_levels {rules_file class} {
    set listing [open $rules_file]
    set rules [split [string trim [read $listing]] \n]
    close $listing
    set tech [[ord::get_db] getTech]
    lassign [lrange [lindex $rules [lsearch -index 0 $rules $class]] 1 2] low high
    return [list [[$tech findLayer $low] getRoutingLevel] [[$tech findLayer $high] getRoutingLevel]]
}
