# Slow root of the clk_core tree

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every buffer that the clk_core port drives for the weakest delay cell, which has the same pins
set port [[$block findBTerm clk_core] getNet]
set swapped 0
foreach iterm [$port getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    puts "slow_root: [$inst getName] from [[$inst getMaster] getName] to HB1xp67_ASAP7_75t_L"
    $inst swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]
    incr swapped
}
if {!$swapped} {
    puts "slow_root: ERROR: the clk_core port drives no buffer in $::env(ODB)"
    exit 1
}
write_db $::env(OUT_ODB)
