source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 8_2_detailed_route both

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

# EXTRACTED PARASITICS
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $flow_dir/8_3_route_repair.spef
foreach corner [dict keys $corner_folders] { read_spef -corner $corner $flow_dir/8_3_route_repair.spef }

# REPAIR ON THE ROUTES
# The block keeps 6 ps of hold at sign-off, because the chip's flat timing reads hold inside a
# hardened block 4 to 6 ps worse than the block alone. The router's extraction agrees with sign-off's
# to about a picosecond, so ends below 10 ps get a delay cell here. Setup is sized up to 90 ps
# first, since the repairs before routing leave the slowest paths (the tag search and the LBA
# shift) wherever their last estimate put them. Both change only the cells of the paths concerned.
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 90 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 10 -setup_margin 0 {*}$::hold_repair_options

# SCAN ENABLE TREE
# Repair leaves the tree alone, so a tree buffer whose loads see more than 300 ps at the slow corner
# on the extracted routes becomes the largest buffer here. The limit is 320 ps. Sign-off's
# extraction read these pins up to 4 ps slower than the router's, and a BUFx12 in place of a BUFx8
# still left them at 315 ps once routed again.
set database [ord::get_db]
foreach inst [$block getInsts] {
    if {![string match scan_enable_* [$inst getName]]} continue
    set worst 0
    foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= 300} continue
    set master [[$inst getMaster] getName]
    unset_dont_touch [get_cells [$inst getName]]
    $inst swapMaster [$database findMaster BUFx16f_ASAP7_75t_R]
    set_dont_touch [get_cells [$inst getName]]
    puts "scan_en tree: [$inst getName] from $master to BUFx16f_ASAP7_75t_R, loads at [format %.1f $worst] ps"
}

detailed_placement

# Every net of a new, resized or moved cell is routed again.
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
puts "route repair: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/8_3_drc.rpt -droute_end_iter 64 -verbose 1

# REPORTS
check_placement
check_supplies
save_stage 8_3_route_repair
