source [file dirname [info script]]/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each plain flop is replaced by its scan twin of the same drive and flavour. SDFH has the same
# D, CLK and QN pins, so the function is kept while scan_en is low. Flops with an asynchronous
# reset (the reset synchronizers) have no scan twin and stay as they are.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [$master getName] -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQ} [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "$left plain flops left after the scan swap" }

save_stage 2_scan_swap
