# Hand-off views of the routed block

set design sfb_counter
set view $::env(VIEW)
set output $::env(OUT)
puts "handoff_views: writing the $view view to $output"

# Read the libraries of one corner
if {[info exists ::env(LIB_FILES)]} {
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
}

read_db $::env(ODB)

switch $view {
    lef {
        # Declare the clock ports USE CLOCK. The abstract writer takes a pin's use from its port, which the flow leaves
        # as SIGNAL, so copy it from the port's net, which the flow marks CLOCK.
        set clock_ports {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
                $bterm setSigType CLOCK
                lappend clock_ports [$bterm getName]
            }
        }
        if {![llength $clock_ports]} {
            error "no port on a clock net in $::env(ODB)"
        }
        puts "handoff_views: clock ports [lsort $clock_ports] declared USE CLOCK"

        # Bloat the occupied layers to full obstructions, because the top must route nothing over the block but the
        # reserved M7 tracks and its own M8 and M9 straps
        write_abstract_lef -bloat_occupied_layers $output

        # Find the reserved M7 tracks by their blockages, which span the die
        set block [ord::get_db_block]
        set micron [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set layer [[[ord::get_db] getTech] findLayer M7]
        set tracks {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                lappend tracks [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        set tracks [lsort -integer -unique $tracks]
        if {![llength $tracks]} {
            error "no reserved M7 track found in $::env(ODB)"
        }

        # Cut a slot of one wire and its spacing on each side out of the M7 obstruction at every reserved track. The
        # bloated abstract covers the whole layer, which would keep the top's nets off the tracks reserved for them.
        set slot [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
        set file [open $output]
        set text [read $file]
        close $file
        set first [string first "    LAYER M7 ;\n" $text [string first "\n  OBS\n" $text]]
        set last [string first "\n" $text [expr {$first + 15}]]
        set match [string range $text $first $last]
        if {$first < 0 || ![regexp {^    LAYER M7 ;\n     RECT +(\S+) (\S+) (\S+) (\S+) ;\n$} $match all left bottom right top]} {
            error "no single M7 obstruction in $output"
        }
        set head "    LAYER M7 ;\n"
        set strips {}
        set start $left
        foreach track $tracks {
            set end [expr {double($track - $slot) / $micron}]
            if {$end > $start} {
                append strips [format "     RECT  %.4f %s %.4f %s ;\n" $start $bottom $end $top]
            }
            set start [expr {double($track + $slot) / $micron}]
        }
        if {$right > $start} {
            append strips [format "     RECT  %.4f %s %.4f %s ;\n" $start $bottom $right $top]
        }
        set text [string map [list $match $head$strips] $text]
        set file [open $output w]
        puts -nonewline $file $text
        close $file
        puts "handoff_views: [llength $tracks] reserved M7 tracks left open"
    }
    scan {
        # Trace the chains from the database for pattern generation
        set ::env(SCAN_DEF) $output
        source [file join [file dirname [info script]] scan_chains.tcl]
    }
    spef {
        # Extract with the kit's rules, which hold one set for every corner
        define_process_corner -ext_model_index 0 $::env(CORNER)
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $output
    }
    sdc -
    lib {
        # Annotate the extracted parasitics, or estimate them on a database that is not routed yet
        if {[file exists $::env(SPEF)]} {
            set ::clock_tree_built 1
            read_spef $::env(SPEF)
        } else {
            puts "handoff_views: no $::env(SPEF), estimating parasitics from placement"
            set ::clock_tree_built 0
            source $::env(PLATFORM_DIR)/setRC.tcl
            estimate_parasitics -placement
        }

        # Read the constraints, so that port budgets count from the registers' mean clock arrival
        source $::env(SDC)
        if {$::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }

        # Zero the output loads of the model. write_timing_model sets them aside but keeps the delays computed with
        # them, so its clock-to-output tables would count the constraint's load under the top's own load.
        if {$view eq "lib"} {
            set_load 0 [all_outputs]
        }

        # Annotate again, because a load set after the parasitics is timed wrongly until they are read anew
        if {$::clock_tree_built} {
            read_spef $::env(SPEF)
        } else {
            estimate_parasitics -placement
        }

        if {$view eq "sdc"} {
            write_sdc -no_timestamp $output
        } else {
            write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $output
        }
    }
    default {
        error "unknown view $view"
    }
}

# Refuse an empty view
if {![file exists $output] || [file size $output] == 0} {
    error "$output is missing or empty"
}
puts "handoff_views: [file size $output] bytes in $output"
