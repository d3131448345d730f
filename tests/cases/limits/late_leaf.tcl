# One leaf of the clock tree late

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock net up through buffers, inverters and clock gates to the port that feeds it
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the first clk_core buffer by name that drives register clock pins
set leaf ""
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[clock_port [[$inst findITerm A] getNet]] ne "clk_core"} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers > 0 && ($leaf eq "" || [string compare [$inst getName] [$leaf getName]] < 0)} {
        set leaf $inst
    }
}
if {$leaf eq ""} {
    puts "late_leaf: ERROR: no clk_core buffer drives register clock pins in $::env(ODB)"
    exit 1
}

# Swap it for the weakest delay cell, which has the same pins
set weak [$db findMaster HB1xp67_ASAP7_75t_L]
puts "late_leaf: [$leaf getName] from [[$leaf getMaster] getName] to [$weak getName]"
$leaf swapMaster $weak
write_db $::env(OUT_ODB)
