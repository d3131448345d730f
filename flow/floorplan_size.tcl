# Die and core size from the synthesized area

read_db $::env(RESULTS)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set margin 2.16
set site_width 0.054
set row_height 0.27

# Sum cells at the size they will be placed at
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }

    # Count each flop at its scan twin's area, because the scan swap follows at the floorplan
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $micron / $micron}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Fix the outline of the frozen netlist: 1.6:1 at 46% utilization, derived in the specification
set die_width 246.240
set die_height 153.900
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

# Check that the bank row fits with its narrowest channels and slot
set bank_row [expr {8 * 16.72 + 4 * 14.0 + 10.0 + 2 * 2.0}]
if {$core_width < $bank_row} {
    error [format "core width %.2f um leaves no room for the bank row of %.2f um" $core_width $bank_row]
}

set out [open $::env(OUT) w]
puts $out [format "die 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "core %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $out [format "cells %.1f" $cell_area]
puts $out [format "macros %.1f" $macro_area]
puts $out [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
close $out

puts [format "floorplan: %d flops counted as scan flops, cells %.1f um2, macros %.1f um2" $flops $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, utilization %.2f%%" \
          $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
