# CLOCK DOMAINS
# A flop's clock is traced back through buffers, inverters and clock gates to its input port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc clock_of {net} {
    global clock_cache
    if {[info exists clock_cache($net)]} { return $clock_cache($net) }
    set clock ""
    foreach bterm [$net getBTerms] { set clock [$bterm getName] }
    if {$clock eq ""} {
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master]} {
                set clock [clock_of [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set clock [clock_of [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_cache($net) $clock
    return $clock
}

# The flops in the logic cone before a net, up to a few gates back.
proc flops_behind {net depth} {
    if {$net eq "NULL" || $depth > 6} { return {} }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} { return [list $inst] }
    if {[$master isBlock]} { return {} }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend found {*}[flops_behind [$iterm getNet] [expr {$depth + 1}]] }
    }
    return $found
}
