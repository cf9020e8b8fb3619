source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 9_final both

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

# PARASITICS OF THE FINAL LAYOUT
foreach corner [dict keys $corner_folders] { read_spef -corner $corner $flow_dir/9_final.spef }

# EDITS
# The change itself is a script of its own, named by ECO_SCRIPT. Cells that exist now keep their
# place unless legalizing moves them, and every net of a new, resized or moved cell is routed again.
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
source $::env(ECO_SCRIPT)
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/10_eco_drc.rpt -droute_end_iter 64 -verbose 1

# FILL AND SAVE
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
check_supplies
save_stage 10_eco

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $flow_dir/10_eco.spef
foreach corner [dict keys $corner_folders] { read_spef -corner $corner $flow_dir/10_eco.spef }
write_summary 10_eco
