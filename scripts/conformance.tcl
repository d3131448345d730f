# Conformance report on the routed design

set report_lines {}
set verdicts {}

proc say {text} {
    puts "conformance: $text"
    flush stdout
}

proc write_line {{text ""}} {
    lappend ::report_lines $text
}

proc write_report {} {
    set failed [expr {"FAIL" in $::verdicts || ![llength $::verdicts]}]
    write_line
    write_line [expr {$failed ? "CONFORMANCE FAIL" : "CONFORMANCE PASS"}]
    set file [open $::env(OUT) w]
    puts $file [join $::report_lines \n]
    close $file
    say "report written to $::env(OUT)"
    say [lindex $::report_lines end]
    return $failed
}

# Stop with a failing report when an input is missing or unreadable
proc give_up {text} {
    say "ERROR: $text"
    write_line "ERROR: $text"
    lappend ::verdicts FAIL
    if {[info exists ::env(OUT)]} { write_report }
    exit 1
}

proc section_end {name ok text} {
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    lappend ::verdicts $verdict
    write_line "$name $verdict: $text"
    say "$name $verdict: $text"
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::micron}]]
}

proc read_lines {path} {
    if {![file readable $path]} { give_up "cannot read $path" }
    set file [open $path]
    set lines [lsearch -all -inline -not [split [read $file] \n] ""]
    close $file
    if {![llength $lines]} { give_up "$path is empty" }
    return $lines
}

# Check the inputs
foreach name {RULES ODB OUT} {
    if {![info exists ::env($name)]} {
        puts "conformance: ERROR: set $name"
        exit 1
    }
}
set rules $::env(RULES)
set grid [dict create]
foreach line [read_lines $rules/m7_grid.txt] { dict set grid [lindex $line 0] [lindex $line 1] }
set reserved_microns [read_lines $rules/m7_reserved.txt]
set padded_lines [read_lines $rules/padded_masters.txt]
set clock_lines [read_lines $rules/clock_layers.txt]
if {![file readable $::env(ODB)]} { give_up "cannot read $::env(ODB)" }

say "reading $::env(ODB)"
if {[catch {read_db $::env(ODB)} message]} { give_up "read_db failed: $message" }
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Resolve the rule layers
set reserved_layer [$tech findLayer [dict get $grid layer]]
if {$reserved_layer eq "NULL"} { give_up "no layer [dict get $grid layer] in the technology" }
set reserved_name [$reserved_layer getName]
set half_width [expr {[$reserved_layer getWidth] / 2}]
set reserved {}
foreach x $reserved_microns { lappend reserved [expr {round($x * $micron)}] }
set reserved [lsort -integer -unique $reserved]
set clock_rules [dict create]
foreach line $clock_lines {
    lassign $line role low high
    set low_layer [$tech findLayer $low]
    set high_layer [$tech findLayer $high]
    if {$low_layer eq "NULL" || $high_layer eq "NULL"} { give_up "clock layer rule '$line' names an unknown layer" }
    dict set clock_rules $role [list $low $high [$low_layer getRoutingLevel] [$high_layer getRoutingLevel]]
}
foreach role {trunk leaf} {
    if {![dict exists $clock_rules $role]} { give_up "clock_layers.txt has no $role rule" }
}
lassign [dict get $clock_rules trunk] trunk_low trunk_high trunk_low_level trunk_high_level
lassign [dict get $clock_rules leaf] leaf_low leaf_high leaf_low_level leaf_high_level

# Set the pin via stack rule from the lowest trunk layer's pitch
set stack_length [[$tech findLayer $trunk_low] getPitch]
set stack_reach [expr {2 * $stack_length}]

write_line "Conformance report: [$block getName]"
write_line "Database: $::env(ODB)"
write_line "Rules: $rules"
write_line
write_line "Rules as checked"
write_line "  Reserved tracks: no routing shape on $reserved_name (signal wire, via enclosure, special wire or pin) may"
write_line "  overlap the [um [$reserved_layer getWidth]] um width of a listed track. Touching its edge is not an overlap."
write_line "  Clock nets are traced from the clock ports through buffers, inverters and clock gates. A trunk net drives"
write_line "  only buffers, inverters and clock gates. A leaf net reaches a register, an SRAM or any other pin."
write_line "  Trunk nets route on $trunk_low to $trunk_high. Wire is the centreline length of routed segments, and vias and"
write_line "  min-area patches carry no length. A segment below $trunk_low belongs to a via stack to a cell pin when it is"
write_line "  at most [um $stack_length] um long (one $trunk_low pitch) and both its ends lie within [um $stack_reach] um of that"
write_line "  pin's box (two $trunk_low pitches). Every other segment below $trunk_low counts, as does any segment above $trunk_high."
write_line "  Leaf nets route on $leaf_low to $leaf_high. Every segment above $leaf_high counts, with no via stack allowance,"
write_line "  and a via with a layer above $leaf_high is listed too."
write_line "  Padding: every placed instance of a listed master keeps the site next to each side free in its row. Any"
write_line "  other instance whose box overlaps that site is a miss, tap cells included. Fill and decap cells (CORE_SPACER)"
write_line "  never count, because they are inserted after placement into every free site, the pads among them."

# Trace the clock trees from the clock ports
proc clock_buffer {master} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
}

say "tracing clock nets"
set clock_ports {}
set pending {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
        lappend clock_ports [$bterm getName]
        lappend pending $net
    }
}
set clock_role [dict create]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_role [$net getName]]} continue
    set role trunk
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        if {![clock_buffer [$inst getMaster]]} {
            set role leaf
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    dict set clock_role [$net getName] $role
}
set trunk_count [llength [lsearch -all [dict values $clock_role] trunk]]
set leaf_count [llength [lsearch -all [dict values $clock_role] leaf]]
set untraced 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_role [$net getName]]} { incr untraced }
}
say "clock ports $clock_ports, $trunk_count trunk nets, $leaf_count leaf nets, $untraced other nets marked CLOCK"

# Collect a via's boxes by layer once
proc via_boxes {via} {
    global via_cache
    set name [$via getName]
    if {![info exists via_cache($name)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            lappend boxes [list [$layer getName] [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set via_cache($name) $boxes
    }
    return $via_cache($name)
}

# Find the first reserved track that a span overlaps, or -1
proc reserved_hit {low high} {
    global reserved half_width
    set first 0
    set last [expr {[llength $reserved] - 1}]
    while {$first < $last} {
        set middle [expr {($first + $last) / 2}]
        if {[lindex $reserved $middle] + $half_width <= $low} {
            set first [expr {$middle + 1}]
        } else {
            set last $middle
        }
    }
    set x [lindex $reserved $first]
    if {$x + $half_width > $low && $x - $half_width < $high} { return $x }
    return -1
}

set hits {}
proc check_reserved {kind owner layer xl yl xh yh} {
    global reserved_name hits
    if {$layer ne $reserved_name} return
    set x [reserved_hit $xl $xh]
    if {$x >= 0} { lappend hits [list $kind $owner $x $xl $yl $xh $yh] }
}

# Decode a net's routed wire into segments, vias and patches. Each entry is kind, layer, level, box, and for a
# segment its two ends and its length.
# Decode every wire with one decoder, because deleting decoders crashed OpenROAD
set decoder [odb::dbWireDecoder]

proc wire_shapes {wire} {
    global tech decoder
    $decoder begin $wire
    set shapes {}
    set layer ""
    set width 0
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set point {}
            if {$opcode == $odb::dbWireDecoder_JUNCTION} {
                set point [concat [$wire getCoord [$decoder getJunctionValue]] [expr {$width / 2}]]
            }
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
            if {$rule ne "NULL"} { set width [$rule getWidth] }
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                set next [concat [$decoder getPoint] [expr {$width / 2}]]
            } else {
                set next [$decoder getPoint_ext]
            }
            if {[llength $point]} {
                lassign $point x1 y1 e1
                lassign $next x2 y2 e2
                set half [expr {$width / 2}]
                if {$x1 == $x2} {
                    set box [list [expr {$x1 - $half}] [expr {min($y1 - $e1, $y2 - $e2)}] [expr {$x1 + $half}] [expr {max($y1 + $e1, $y2 + $e2)}]]
                } else {
                    set box [list [expr {min($x1 - $e1, $x2 - $e2)}] [expr {$y1 - $half}] [expr {max($x1 + $e1, $x2 + $e2)}] [expr {$y1 + $half}]]
                }
                lappend shapes [list segment [$layer getName] [$layer getRoutingLevel] $box [list $x1 $y1 $x2 $y2] \
                                    [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
            }
            set point $next
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign $point x y
            foreach box [via_boxes $via] {
                lassign $box name level xl yl xh yh
                lappend shapes [list via $name $level [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]]]
            }
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set point [list $x $y [expr {$width / 2}]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            # Take a patch as a square of two wire widths each way around its point, because the decoder's rectangle
            # offsets are not reachable from Tcl. This can only add findings on the reserved tracks.
            lassign $point x y
            set reach [expr {2 * [$layer getWidth]}]
            lassign [list -$reach -$reach $reach $reach] xl yl xh yh
            lappend shapes [list patch [$layer getName] [$layer getRoutingLevel] \
                                [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]]]
        }
    }
    return $shapes
}

# Tell whether a segment sits in a via stack on one of the given pin boxes
proc in_pin_stack {ends length pins} {
    global stack_length stack_reach
    if {$length > $stack_length} { return 0 }
    lassign $ends x1 y1 x2 y2
    foreach pin $pins {
        lassign $pin xl yl xh yh
        if {min($x1, $x2) >= $xl - $stack_reach && max($x1, $x2) <= $xh + $stack_reach &&
            min($y1, $y2) >= $yl - $stack_reach && max($y1, $y2) <= $yh + $stack_reach} { return 1 }
    }
    return 0
}

# Walk every routed net once: reserved layer shapes of all nets, and the layers of the clock nets
say "reading the routed wires of [llength [$block getNets]] nets"
set trunk_report {}
set leaf_report {}
set trunk_total 0
set trunk_stack_total 0
set trunk_long_total 0
set leaf_total 0
set wired 0
set clock_unrouted {}
foreach net [$block getNets] {
    set wire [$net getWire]
    set name [$net getName]
    set role [expr {[dict exists $clock_role $name] ? [dict get $clock_role $name] : ""}]
    if {$wire eq "NULL"} {
        if {$role ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend clock_unrouted $name }
        continue
    }
    incr wired
    if {$wired % 20000 == 0} { say "  $wired nets read" }
    set shapes [wire_shapes $wire]
    foreach shape $shapes {
        lassign $shape kind layer level box
        check_reserved $kind $name $layer {*}$box
    }
    if {$role eq "trunk"} {
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set below 0
        set stacked 0
        set above 0
        set long 0
        set first ""
        foreach shape $shapes {
            lassign $shape kind layer level box ends length
            if {$kind ne "segment"} continue
            if {$level < $trunk_low_level} {
                if {[in_pin_stack $ends $length $pins]} {
                    incr stacked $length
                    continue
                }
                incr below $length
                if {$length >= $micron} { incr long $length }
                if {$first eq ""} { set first "$layer at [um [lindex $ends 0]] [um [lindex $ends 1]]" }
            } elseif {$level > $trunk_high_level} {
                incr above $length
                if {$first eq ""} { set first "$layer at [um [lindex $ends 0]] [um [lindex $ends 1]]" }
            }
        }
        incr trunk_stack_total $stacked
        if {$below + $above} {
            lappend trunk_report [list $name $below $above $long $first]
            incr trunk_total [expr {$below + $above}]
            incr trunk_long_total $long
        }
    } elseif {$role eq "leaf"} {
        set above 0
        set vias 0
        set first ""
        foreach shape $shapes {
            lassign $shape kind layer level box ends length
            if {$level <= $leaf_high_level} continue
            if {$kind eq "segment"} {
                incr above $length
                if {$first eq ""} { set first "$layer at [um [lindex $ends 0]] [um [lindex $ends 1]]" }
            } elseif {$kind eq "via"} {
                incr vias
            }
        }
        if {$above || $vias} {
            lappend leaf_report [list $name $above $vias $first]
            incr leaf_total $above
        }
    }
}
say "  $wired routed nets read"

# Add the special wires of the supplies
say "reading special wires"
set special 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr special
            if {![$box isVia]} {
                check_reserved "special wire" [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] x y
            foreach part [via_boxes $via] {
                lassign $part layer level xl yl xh yh
                check_reserved "special via" [$net getName] $layer [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]
            }
        }
    }
}
say "  $special special shapes read"

# Add the block pins and the pins of instances with shapes on the reserved layer
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            check_reserved "block pin" [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
set pin_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $reserved_name} { dict set pin_masters [$master getName] 1 }
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $pin_masters [[$inst getMaster] getName]]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $reserved_name} continue
                set rect [$box getBox]
                $transform apply $rect
                check_reserved "cell pin" "[$inst getName]/[[$iterm getMTerm] getName]" $reserved_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
    }
}

# Report the reserved tracks
write_line
write_line "1. Reserved tracks"
write_line "  [llength $reserved] reserved $reserved_name tracks from x = [um [lindex $reserved 0]] to [um [lindex $reserved end]] um, each over the whole die"
set kinds [dict create]
foreach hit $hits { dict incr kinds [lindex $hit 0] }
dict for {kind count} $kinds { write_line "  $count ${kind}s on reserved tracks" }
foreach hit [lrange $hits 0 9] {
    lassign $hit kind owner x xl yl xh yh
    write_line "  $kind of $owner on the track at x = [um $x] um, box [um $xl] [um $yl] [um $xh] [um $yh]"
}
if {[llength $hits] > 10} { write_line "  ... [expr {[llength $hits] - 10}] more" }
section_end reserved-tracks [expr {![llength $hits]}] "[llength $hits] shapes on reserved $reserved_name tracks"

# Report the clock layers
write_line
write_line "2. Clock layers"
write_line "  clock ports: $clock_ports"
write_line "  $trunk_count trunk nets and $leaf_count leaf nets traced, $untraced other nets marked CLOCK"
write_line "  trunk wire in pin via stacks below $trunk_low, allowed: [um $trunk_stack_total] um"
if {[llength $clock_unrouted]} { write_line "  [llength $clock_unrouted] clock nets without routing: [lrange $clock_unrouted 0 4]" }
write_line
write_line [format "  %-64s %10s %10s %10s  %s" "trunk net" "below um" "above um" "in >=1 um" "first shape"]
foreach entry [lsort -integer -decreasing -index 1 $trunk_report] {
    lassign $entry name below above long first
    write_line [format "  %-64s %10s %10s %10s  %s" $name [um $below] [um $above] [um $long] $first]
}
write_line "  total: [um $trunk_total] um on [llength $trunk_report] of $trunk_count trunk nets outside $trunk_low to $trunk_high,\
            [um $trunk_long_total] um of it in segments of 1 um or longer below $trunk_low"
write_line
write_line [format "  %-64s %10s %10s  %s" "leaf net" "above um" "vias" "first shape"]
foreach entry [lsort -integer -decreasing -index 1 $leaf_report] {
    lassign $entry name above vias first
    write_line [format "  %-64s %10s %10d  %s" $name [um $above] $vias $first]
}
write_line "  total: [um $leaf_total] um on [llength $leaf_report] of $leaf_count leaf nets above $leaf_high"
set clock_ok [expr {$trunk_count > 0 && $leaf_count > 0 && ![llength $clock_unrouted] && ![llength $trunk_report] && ![llength $leaf_report]}]
set clock_text "[um $trunk_total] um of trunk wire outside $trunk_low to $trunk_high on [llength $trunk_report] nets,\
                [um $leaf_total] um of leaf wire above $leaf_high on [llength $leaf_report] nets"
if {!$trunk_count || !$leaf_count} { set clock_text "no clock trunk or leaf nets found, $clock_text" }
section_end clock-layers $clock_ok $clock_text

# Check the padding row by row
say "checking padding"
set padded [dict create]
foreach line $padded_lines { dict set padded [lindex $line 0] 1 }
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName] [$master getName]]
}
set checked 0
set misses {}
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    set count [llength $row]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $row $index] low high pad name master
        if {!$pad} continue
        incr checked
        set crowd {}
        if {$index > 0} {
            lassign [lindex $row [expr {$index - 1}]] other_low other_high other_pad other_name other_master
            if {$other_high > $low - $site_width} { lappend crowd "west $other_name ($other_master) gap [um [expr {$low - $other_high}]]" }
        }
        if {$index < $count - 1} {
            lassign [lindex $row [expr {$index + 1}]] other_low other_high other_pad other_name other_master
            if {$other_low < $high + $site_width} { lappend crowd "east $other_name ($other_master) gap [um [expr {$other_low - $high}]]" }
        }
        if {[llength $crowd]} { lappend misses [list $name $master [um $low] [um $y] $crowd] }
    }
}
write_line
write_line "3. Padding"
write_line "  [dict size $padded] listed masters, site width [um $site_width] um"
write_line "  $checked placed instances of listed masters checked, [llength $misses] without a free site on each side"
foreach miss [lrange $misses 0 9] {
    lassign $miss name master x y crowd
    write_line "  $name ($master) at $x $y: [join $crowd {, }]"
}
if {[llength $misses] > 10} { write_line "  ... [expr {[llength $misses] - 10}] more" }
set padding_text "[llength $misses] of $checked padded instances without a free site on each side"
if {!$checked} { set padding_text "no placed instance of a listed master, $padding_text" }
section_end padding [expr {$checked > 0 && ![llength $misses]}] $padding_text

if {[write_report]} { exit 1 }
