source [file dirname [info script]]/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set ::clock_tree_built 1
read_views
read_db $flow_dir/9_final.odb
read_constraints $::env(SDC)
set_wire_values

# ABSTRACT AND PIN ORDER
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} {
            lappend pins [list west $y $x $y $layer [$bterm getName]]
        } elseif {[$box xMax] == [$die xMax]} {
            lappend pins [list east $y $x $y $layer [$bterm getName]]
        } elseif {[$box yMin] == [$die yMin]} {
            lappend pins [list south $x $x $y $layer [$bterm getName]]
        } elseif {[$box yMax] == [$die yMax]} {
            lappend pins [list north $x $x $y $layer [$bterm getName]]
        } else {
            lappend pins [list inside $x $x $y $layer [$bterm getName]]
        }
    }
}
# One line a pin, edge by edge, in order along the edge from its south or west end.
set units [$block getDbUnitsPerMicron]
set order [open $handoff_dir/${design}_pins.txt w]
puts $order "# edge layer x_um y_um pin"
foreach edge {north east south west inside} {
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin side along x y layer name
        puts $order [format "%-5s %-3s %9.3f %9.3f %s" $side $layer [expr {$x / double($units)}] [expr {$y / double($units)}] $name]
    }
}
close $order

# NETLIST, PARASITICS AND CONSTRAINTS
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} \
    $handoff_dir/$design.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $handoff_dir/$design.spef
write_sdc -no_timestamp $handoff_dir/$design.sdc
