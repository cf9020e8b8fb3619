source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 9_final both

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# EDITS
# Each script in ECO_SCRIPTS changes the netlist and leaves its new cells in ::eco_added and the
# names of nets that lost or changed a pin in ::eco_touched.
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
set new_cells {}
set changed_nets {}
foreach script $::env(ECO_SCRIPTS) {
    set ::eco_added {}
    set ::eco_touched {}
    source $script
    lappend new_cells {*}$::eco_added
    lappend changed_nets {*}$::eco_touched
}

# ROOM FOR THE NEW CELLS
# Each new cell takes the run of fill cells nearest to its start point that is wide enough for
# it, in a row within a few rows of that point. Only those fill cells go, and no other cell moves.
set fillers {}
foreach inst [$block getInsts] {
    if {![regexp {^FILLER} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set fillers_removed {}
foreach inst $new_cells {
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y row} $fillers {
        if {abs($y - $target_y) > 8 * $row_height} continue
        set row [lsort -integer -index 0 $row]
        for {set first 0} {$first < [llength $row]} {incr first} {
            lassign [lindex $row $first] start
            set end $start
            set last $first
            while {$last < [llength $row] && $end - $start < $width} {
                lassign [lindex $row $last] x filler_width
                if {$x != $end} break
                set end [expr {$x + $filler_width}]
                incr last
            }
            if {$end - $start < $width} continue
            set cost [expr {abs($start - $target_x) + abs($y - $target_y)}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $y $first $last] }
        }
    }
    if {![llength $best]} { error "eco: no room for [$inst getName] near its start point" }
    lassign $best cost y first last
    set row [lsort -integer -index 0 [dict get $fillers $y]]
    set orient [[lindex $row $first 2] getOrient]
    $inst setOrient $orient
    $inst setLocation [lindex $row $first 0] $y
    $inst setPlacementStatus PLACED
    foreach item [lrange $row $first [expr {$last - 1}]] {
        lappend fillers_removed [[lindex $item 2] getName]
        odb::dbInst_destroy [lindex $item 2]
    }
    dict set fillers $y [lreplace $row $first [expr {$last - 1}]]
    puts "eco: placed [$inst getName] at [format {%.3f %.3f} [expr {[lindex $row $first 0] / double($units)}] \
        [expr {$y / double($units)}]] $orient"
}
puts "eco: [llength $fillers_removed] fill cells taken out: [join $fillers_removed {, }]"

# The gaps left by removed cells and at the ends of the runs are filled again.
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose

# NETS ROUTED AGAIN
# The nets of new, moved or resized cells, and those that lost a pin.
set nets {}
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(ECO_)?FILLER} [[$inst getMaster] getName]]} continue
    if {[info exists before($name)]} {
        if {$before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
if {$moved} { error "eco: $moved cells of the start database moved" }
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco: routed again $name"
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/10_eco_drc.rpt -droute_end_iter 64 -verbose 1

# SAVE
global_connect
check_supplies
check_names
save_stage 10_eco
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $flow_dir/10_eco.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $flow_dir/10_eco.spef
foreach corner [dict keys $corner_folders] { read_spef -corner $corner $flow_dir/10_eco.spef }
check_endpoints
report_clock_skew -setup > $flow_dir/10_eco_skew.rpt
report_clock_skew -hold >> $flow_dir/10_eco_skew.rpt
foreach clock {core_clk pcie_clk} {
    report_checks -path_group $clock -group_path_count 3 -fields {fanout} -digits 1 > $flow_dir/10_timing_$clock.rpt
    report_checks -path_group $clock -path_delay min -group_path_count 3 -digits 1 >> $flow_dir/10_timing_$clock.rpt
}

# PATHS THROUGH THE CHANGE
# A metal-only change adds no cell, so the paths are taken through the drivers of the touched nets.
set drivers {}
dict for {name net} $nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
}
if {[llength $drivers]} {
    report_checks -through $drivers -group_path_count 5 -digits 1 > $flow_dir/10_eco_paths.rpt
    report_checks -through $drivers -path_delay min -group_path_count 5 -digits 1 >> $flow_dir/10_eco_paths.rpt
} else {
    set report [open $flow_dir/10_eco_paths.rpt w]
    puts $report "no net changed"
    close $report
}
write_summary 10_eco
