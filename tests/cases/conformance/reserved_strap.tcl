# Supply strap on a reserved track

read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M7]

# Lay a VDD strap along the tenth reserved track
set listing [open $::env(RULES)/m7_reserved.txt]
set track [lindex [lsearch -all -inline -not [split [read $listing] \n] {}] 9]
close $listing
set x [expr {round($track * $micron)}]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $layer [expr {$x - 16}] [expr {20 * $micron}] [expr {$x + 16}] [expr {40 * $micron}] STRIPE
puts "reserved_strap: M7 strap on the reserved track at x = $track um"

write_db $::env(OUT_ODB)
