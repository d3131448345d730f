# Conformance attempt 5 (run conformance-5): on a routed database, take the wires off the trunk clock nets that a
# conformance report lists and route them again in the detailed router's incremental mode, from the guides that the
# route stage left on them (M6 and M7 over the net, M1 to M5 only in each pin's global-routing cell). Every other net
# keeps its wires. Run outside make, from the project's root:
#   IN=<routed .odb> REPORT=<conformance report.txt of IN> OUT=<.odb> THREADS=7 ITERS=0 \
#     openroad -exit -no_splash scripts/trunk_reroute.tcl
# ITERS is the detailed router's last iteration (0: the first pass only). scripts/conformance.tcl then reads OUT.
read_db $::env(IN)
set block [ord::get_db_block]

# The trunk nets listed in the report's clock-layer table
set listing [open $::env(REPORT)]
set names {}
set table 0
while {[gets $listing line] >= 0} {
    if {[string match "  trunk net *" $line]} { set table 1; continue }
    if {$table && [string match "  total:*" $line]} break
    if {$table && [regexp {^\s+(\S+)} $line -> name]} { lappend names $name }
}
close $listing
if {![llength $names]} { error "trunk_reroute: no trunk net listed in $::env(REPORT)" }

foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "trunk_reroute: no net $name in $::env(IN)" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "trunk_reroute: wires taken off [llength $names] listed trunk nets"

set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7
detailed_route -droute_end_iter $::env(ITERS) -verbose 1 -output_drc $::env(OUT).drc.rpt
write_db $::env(OUT)
