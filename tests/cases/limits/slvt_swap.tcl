# SLVT cells beyond a quarter of the instances

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(SCRIPTS)/slvt_share.tcl
lassign [slvt_share $block] cells slvt

# Swap counted LVT cells for their SLVT twins, in name order, until 30% of the counted instances are SLVT
set swapped 0
set named [lmap inst [$block getInsts] {list [$inst getName] $inst}]
foreach entry [lsort -index 0 $named] {
    if {100.0 * $slvt / $cells > 30.0} break
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    if {![slvt_counted $master]} continue
    set name [$master getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
    incr swapped
}
puts [format "slvt_swap: %d cells swapped, SLVT %d of %d instances (%.1f%%)" $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]
write_db $::env(OUT_ODB)
