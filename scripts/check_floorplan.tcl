# Floorplan and scan targets on the placed design

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set rules $::env(RULES)
set failures 0

proc um {value} {
    global micron
    return [expr {double($value) / $micron}]
}

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass  $text"
    } else {
        puts "check_floorplan: FAIL  $text"
        incr failures
    }
}

proc read_words {path} {
    set listing [open $path]
    set words [string map {\n " "} [read $listing]]
    close $listing
    return $words
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set centre [expr {($core_left + $core_right) / 2}]

# Check the outline and the starting utilization
set planned [read_words $rules/floorplan.txt]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.6) < 0.005}] [format "die %.3f x %.3f um, aspect %.4f:1" [um [$die dx]] [um [$die dy]] $aspect]
verdict [expr {abs([um [$die dx]] - 246.240) < 0.001 && abs([um [$die dy]] - 153.900) < 0.001}] \
    "die equals the outline frozen at RTL freeze, 246.240 x 153.900 um"

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set settings [open flow/config.mk]
set text [read $settings]
close $settings
regexp -line {^export PLACE_DENSITY = (\S+)} $text -> density
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {$placed < $density}] [format "placed utilization %.2f%% (cells %.0f um2, macros %.0f um2), below the placement density %s" \
                                         [expr {100 * $placed}] $cell_area $macro_area $density]

# Hold the starting utilization below the placement density. The outline was sized for 46% on the window-4 netlist
# and stays frozen, so the larger window-8 netlist starts higher, as the specification records.
set start [dict get $planned utilization]
verdict [expr {$start < $density}] [format "starting utilization %.2f%% of the core (46%% at freeze), below the placement density %s" \
                                        [expr {100 * $start}] $density]

# Check the bank band and the queue SRAM
set banks {}
set queue {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeregfile_64x64"} {
        lappend queue $inst
    } elseif {$name eq "fakeram_256x64" && ([regexp {\\?\[(\d+)\\?\]} [$inst getName] -> bank] || [regexp -nocase {bank_?(\d+)} [$inst getName] -> bank])} {
        dict set banks $bank $inst
    }
}
verdict [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7} && [llength $queue] == 1}] "eight bank SRAMs and one queue SRAM"
if {[dict size $banks] == 8 && [llength $queue] == 1} {
    set box {}
    for {set bank 0} {$bank < 8} {incr bank} {
        set inst [dict get $banks $bank]
        set bbox [$inst getBBox]
        dict set box $bank [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
        set expected [expr {$bank % 2 ? "R0" : "MY"}]
        verdict [expr {[$inst getOrient] eq $expected && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
            "bank $bank is $expected and fixed ([$inst getOrient], [$inst getPlacementStatus])"
        verdict [expr {$core_top - [lindex [dict get $box $bank] 3] < 0.05}] \
            [format "bank %d flush with the north edge (%.3f um below it)" $bank [expr {$core_top - [lindex [dict get $box $bank] 3]}]]
    }
    foreach {west east} {0 1 2 3 4 5 6 7} {
        set channel [expr {[lindex [dict get $box $east] 0] - [lindex [dict get $box $west] 2]}]
        verdict [expr {$channel >= 13.99 && $channel <= 15.01}] [format "channel between banks %d and %d is %.3f um" $west $east $channel]
    }
    set slot [expr {[lindex [dict get $box 4] 0] - [lindex [dict get $box 3] 2]}]
    verdict [expr {$slot >= 10.0}] [format "slot between banks 3 and 4 is %.3f um" $slot]
    set west_margin [expr {[lindex [dict get $box 0] 0] - $core_left}]
    set east_margin [expr {$core_right - [lindex [dict get $box 7] 2]}]
    verdict [expr {$west_margin >= 2.0 && $east_margin >= 2.0}] [format "banks 0 and 7 are %.3f and %.3f um from the core sides" $west_margin $east_margin]
    set queue [lindex $queue 0]
    set bbox [$queue getBBox]
    set offset [expr {([um [$bbox xMin]] + [um [$bbox xMax]]) / 2 - $centre}]
    set below [expr {[lindex [dict get $box 0] 1] - [um [$bbox yMax]]}]
    verdict [expr {abs($offset) < 1.0 && $below > 0 && $below < 10.0}] \
        [format "queue SRAM %.3f um off the centre, %.3f um south of the bank band" $offset $below]
}

# Check the keep-outs: no cell over a macro or inside its 2 um halo
set halo [expr {round(2.0 * $micron)}]
set intruders 0
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set bbox [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$bbox xMax] > [$keep xMin] - $halo && [$bbox xMin] < [$keep xMax] + $halo &&
            [$bbox yMax] > [$keep yMin] - $halo && [$bbox yMin] < [$keep yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# Check the pins: edge, layer and lane order
set reserved [read_words $rules/m7_reserved.txt]
set reserved_dbu {}
foreach x $reserved { lappend reserved_dbu [expr {round($x * $micron)}] }
set wrong {}
set lane_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$y <= [$core yMin] ? "south" : ($y >= [$core yMax] ? "north" : ($x <= [$core xMin] ? "west" : "east"))}]
    switch -glob $name {
        clk_core { set want {south M7} }
        clk_fab { set want {north M7} }
        rst_core_n - tex_* { set want {south M5} }
        rst_fab_n - axi_* { set want {north M5} }
        scan_* { set want {west {M4 M6}} }
        default { set want {none none} }
    }
    if {$edge ne [lindex $want 0] || $layer ni [lindex $want 1]} { lappend wrong "$name on $edge $layer" }
    if {$layer eq "M7" && $x in $reserved_dbu} { lappend wrong "$name on a reserved M7 track" }
    if {[regexp {^tex_(\w+)\[(\d+)\]$} $name -> field bit]} {
        set width [dict get {lane_valid 1 map 3 u 13 v 13 mip 4 lerp 8 area 8} $field]
        dict lappend lane_x [expr {$bit / $width}] $x
    }
}
verdict [expr {![llength $wrong]}] "pins on their edges and layers[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"
set order {}
for {set lane 0} {$lane < 8} {incr lane} {
    set values [lsort -integer [dict get $lane_x $lane]]
    lappend order [list [lindex $values 0] [lindex $values end]]
}
set ordered 1
for {set lane 1} {$lane < 8} {incr lane} {
    if {[lindex $order $lane 0] <= [lindex $order [expr {$lane - 1}] 1]} { set ordered 0 }
}
verdict $ordered "texture lanes 0 to 7 from west to east, each lane's pins together"

# Check the routing layers of the flow settings and the clock layer rules
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $text -> lowest
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $text -> highest
verdict [expr {$lowest eq "M2" && $highest eq "M7"}] "signal routing from $lowest to $highest"
set clock_rules {}
foreach line [split [string trim [read [set listing [open $rules/clock_layers.txt]]]] \n] {
    dict set clock_rules [lindex $line 0] [lrange $line 1 end]
}
close $listing
verdict [expr {[dict get $clock_rules trunk] eq {M6 M7} && [dict get $clock_rules leaf] eq {M2 M5}}] \
    "clock trunks on [dict get $clock_rules trunk], leaves on [dict get $clock_rules leaf]"

# Check that every reserved track is blocked over the die and that no supply shape comes near one
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set unblocked 0
foreach x $reserved_dbu {
    if {![dict exists $blocked $x]} { incr unblocked }
}
verdict [expr {$unblocked == 0}] "[llength $reserved_dbu] reserved M7 tracks, $unblocked without a full-height blockage"
set period [expr {[lindex $reserved_dbu 1] - [lindex $reserved_dbu 0]}]
set touching 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set index [expr {int(floor(double([$box xMin] - [lindex $reserved_dbu 0]) / $period))}]
            foreach x [lrange $reserved_dbu [expr {max(0, $index)}] [expr {$index + 1}]] {
                if {[$box xMax] > $x - $half - $spacing && [$box xMin] < $x + $half + $spacing} { incr touching }
            }
        }
    }
}
verdict [expr {$touching == 0}] "$touching supply shapes on M7 within one spacing of a reserved track"

# Check the padding: every listed master keeps a free site on each side in its row
set padded {}
foreach {name kind inputs} [read_words $rules/padded_masters.txt] { dict set padded $name 1 }
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set rows {}
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set bbox [$inst getBBox]
    dict lappend rows [$bbox yMin] [list [$bbox xMin] [$bbox xMax] [dict exists $padded [[$inst getMaster] getName]] [$inst getName]]
}
set listed 0
set crowded {}
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    set count [llength $row]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $row $index] low high pad name
        if {!$pad} continue
        incr listed
        if {$index > 0 && [lindex $row [expr {$index - 1}] 1] > $low - $site_width} { lappend crowded $name }
        if {$index < $count - 1 && [lindex $row [expr {$index + 1}] 0] < $high + $site_width} { lappend crowded $name }
    }
}
set crowded [lsort -unique $crowded]
verdict [expr {$listed > 0 && ![llength $crowded]}] \
    "$listed padded instances, [llength $crowded] without a free site on each side[expr {[llength $crowded] ? ": [lrange $crowded 0 4]" : ""}]"

# Check the scan targets: plain flops only in the reset synchronizers, scan enable on every scan flop
set plain {}
set scan 0
set loose 0
set scan_enable [$block findNet scan_enable]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
        set net [[$inst findITerm SE] getNet]
        # Follow repair buffers back to the port
        while {$net ne "NULL" && $net ne $scan_enable} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set net [[$driver getInst] findITerm A]
            set net [$net getNet]
        }
        if {$net ne $scan_enable} { incr loose }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain [$inst getName]
    }
}
set unscanned_ok 1
foreach name $plain {
    if {![string match *reset* $name]} { set unscanned_ok 0 }
}
verdict [expr {$unscanned_ok && [llength $plain] <= 4}] "[llength $plain] unscanned flops, all in reset synchronizers"
verdict [expr {$scan > 0 && $loose == 0}] "$scan scan flops, $loose with SE not driven from scan_enable"
verdict [expr {$scan <= 16 * 800}] "$scan scan flops fit 16 chains of at most 800"

# Count the flops of each clock through buffers and clock gates
source [file join [file dirname [info script]] clock_trace.tcl]
set domain_flops [dict create clk_core 0 clk_fab 0 other 0]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    set source [clock_port [[$inst findITerm CLK] getNet]]
    if {$source ni {clk_core clk_fab}} {
        set source other
    }
    dict incr domain_flops $source
}
verdict [expr {[dict get $domain_flops clk_core] <= 12000}] "[dict get $domain_flops clk_core] flops on clk_core, at most 12000"
verdict [expr {[dict get $domain_flops clk_fab] < 800}] "[dict get $domain_flops clk_fab] flops on clk_fab, under 800"
verdict [expr {[dict get $domain_flops other] == 0}] "[dict get $domain_flops other] flops on no clock port"

# Check that every macro is placed inside the core, on the manufacturing grid, and clear of the others
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set placed_fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
    set clear 1
    foreach other $macros {
        if {$other eq $macro} continue
        set keep [$other getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            set clear 0
        }
    }
    if {!($inside && $on_grid && $placed_fixed && $clear)} {
        lappend illegal [$macro getName]
    }
}
verdict [expr {[llength $macros] == 9 && ![llength $illegal]}] "[llength $macros] macros, [llength $illegal] outside the core, off the grid, unfixed or overlapping[expr {[llength $illegal] ? ": $illegal" : ""}]"

# Check the supplies: every supply pin on its net, and each grid in one piece
set loose_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend loose_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {![llength $loose_supply]}] "[llength $loose_supply] supply pins off VDD and VSS[expr {[llength $loose_supply] ? ": [lrange $loose_supply 0 4]" : ""}]"
foreach net {VDD VSS} {
    set connected 0
    if {[catch {check_power_grid -net $net} connected]} {
        set connected 0
    }
    verdict [expr {$connected == 1}] "$net grid in one piece from its pins"
}

# Hold SLVT cells to a quarter of the instances
source [file dirname [info script]]/slvt_share.tcl
lassign [slvt_share $block] cells slvt
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$share <= 25.0}] [format "SLVT %d of %d instances (%.1f%%), at most 25%%" $slvt $cells $share]

puts "check_floorplan: $failures failures"
if {$failures} { exit 1 }
