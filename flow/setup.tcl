lassign $argv kit out
set sources [file join $kit lib NLDM]
file mkdir $out

# LIBERTY
# Every flavour file is copied except SLVT, and any SLVT cell (suffix _SL) that a copied
# file still holds is cut out, so that no later step can choose one.
proc copy_without_slvt {source target} {
    set channel [open $source r]
    if {[string match *.gz $source]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel

    set kept {}
    set removed 0
    set depth 0
    set skipping 0
    foreach line [split $text \n] {
        if {!$skipping && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]
            && [string match *_SL $name]} {
            set skipping 1
            set depth 0
            incr removed
        }
        if {$skipping} {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth <= 0 && [string first "\}" $line] >= 0} { set skipping 0 }
            continue
        }
        lappend kept $line
    }
    set channel [open $target w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    return $removed
}

set groups {AO INVBUF OA SIMPLE SEQ}
set written 0
foreach corner {SS TT FF} {
    file mkdir [file join $out $corner]
    foreach vt {RVT LVT} {
        foreach group $groups {
            set found [lsort [glob -nocomplain [file join $sources asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]]
            # The kit ships two FF SIMPLE views for RVT; the older one matches the other groups.
            set source [lindex $found 0]
            if {$source eq ""} { error "setup: no $group $vt $corner library in $sources" }
            set target [file join $out $corner [regsub {\.gz$} [file tail $source] ""]]
            set removed [copy_without_slvt $source $target]
            if {$removed} { puts "setup: removed $removed SLVT cells from [file tail $source]" }
            incr written
        }
    }
}

# MACROS
# The SRAM views have a typical corner only and are used at every corner.
foreach macro {fakeram_256x64 fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
    file copy -force [file join $sources $macro.lib] [file join $out $macro.lib]
}

# CHECK
set leftover 0
foreach file [glob [file join $out * *.lib]] {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    incr leftover [regexp -all -line {^\s*cell\s*\(\s*"?[A-Za-z0-9_]+_SL"?\s*\)} $text]
}
if {$leftover} { error "setup: $leftover SLVT cells left in $out" }
puts "setup: $written libraries in $out, no SLVT cell"
