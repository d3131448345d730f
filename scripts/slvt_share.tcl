# SLVT share

# Whether an instance of this master counts in the share: every standard cell but fill (filler and spacer cells, which
# the flow adds after routing and which hold no logic), as the flow's stage report counts them; macros are left out
proc slvt_counted {master} {
    if {[$master isBlock]} { return 0 }
    if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} { return 0 }
    return 1
}

# Count the counted instances, and the SLVT cells among them
proc slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![slvt_counted $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [list $cells $slvt]
}
