# Clock tree and SLVT limits of the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Annotate the extracted parasitics at each corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Measure skew and insertion delay of clk_core at SS against 80 ps and 350 ps
source [file dirname $::env(SFB_FLOW)]/scripts/clock_report.tcl
set failures [clock_report $::env(REPORTS_DIR)/6_clock_check.rpt clk_core 80 350]

# Hold SLVT cells to a quarter of the instances
source [file dirname $::env(SFB_FLOW)]/scripts/slvt_share.tcl
lassign [slvt_share [ord::get_db_block]] cells slvt
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set verdict [expr {$share <= 25.0 ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { lappend failures slvt }
set line [format "%s SLVT %d of %d instances (%.1f%%) against 25%%" $verdict $slvt $cells $share]
puts "clock_check: $line"
set report [open $::env(REPORTS_DIR)/6_clock_check.rpt a]
puts $report $line
close $report

if {[llength $failures]} {
    puts "clock_check: FAIL, over the limit: $failures"
    exit 1
}
puts "clock_check: PASS, skew, insertion delay and SLVT share within their limits"
