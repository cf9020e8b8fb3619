source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 9_final both
set block [ord::get_db_block]

# EDITS
# Each script in ECO_SCRIPTS changes connections only. It leaves the names of the nets that lost or
# gained a pin in ::eco_touched, and any cell that it added in ::eco_added.
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set changed_nets {}
foreach script $::env(ECO_SCRIPTS) {
    set ::eco_added {}
    set ::eco_touched {}
    source $script
    if {[llength $::eco_added]} { error "eco: $script added [llength $::eco_added] cells to a metal-only change" }
    lappend changed_nets {*}$::eco_touched
}

# A metal-only change keeps every cell, its place and its master.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        incr changed
        puts "eco: new cell $name"
    } elseif {$before($name) ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        incr changed
        puts "eco: cell $name moved or resized"
    }
}
if {$changed || [array size before] != [llength [$block getInsts]]} { error "eco: the base layers changed" }

# NETS TO ROUTE AGAIN
# No clock or supply net may be among them.
set nets [lsort -unique $changed_nets]
set listing [open $flow_dir/10_eco_nets.txt w]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: touched net $name is not in the database" }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} { error "eco: $name is a [$net getSigType] net" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $listing $name
}
close $listing
puts "eco: [llength $nets] nets to route again"

write_db $flow_dir/10_eco_edit.odb
write_def $flow_dir/10_eco_edit.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $flow_dir/10_eco.v
