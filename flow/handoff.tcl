source [file dirname [info script]]/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set ::clock_tree_built 1
read_views
read_db $flow_dir/$::env(FINAL_STAGE).odb
read_constraints $::env(SDC)
set_wire_values

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
proc microns {value} { regsub {\.?0+$} [format %.3f [expr {$value / double($::units)}]] {} }

# The bloated abstract blocks all of M7, the chip's reserved stripes too. Its M7 obstruction is
# replaced by the die less the full-height M7 blockages that the power grid stage put in.
# Each piece stops one M7 spacing short of a stripe, because the outer tracks of a stripe carry
# wires whose edges lie on the stripe's edge. The block's own M7 keeps that spacing from its blockages.
set m7_spacing [[[ord::get_db_tech] findLayer M7] getSpacing]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend stripes [list [expr {[$box xMin] - $m7_spacing}] [expr {[$box xMax] + $m7_spacing}]]
    }
}
if {![llength $stripes]} { error "no full-height M7 blockage in the final database" }
set west [$die xMin]
set m7_rects {}
foreach stripe [lsort -integer -index 0 $stripes] {
    lassign $stripe stripe_west stripe_east
    if {$stripe_west > $west} { lappend m7_rects [list $west $stripe_west] }
    set west [expr {max($west, $stripe_east)}]
}
if {$west < [$die xMax]} { lappend m7_rects [list $west [$die xMax]] }

# The writer's own first line names it and its build, so it is replaced by ours, which make views keeps.
set channel [open $handoff_dir/$design.lef r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set kept [list "# $design abstract, written by make handoff (flow/handoff.tcl) and copied by make views"]
set in_obstruction 0
set in_m7 0
set replaced 0
foreach line $lines {
    if {[llength $kept] == 1 && [string match "#*" $line]} continue
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend kept $line
        set in_m7 [expr {$layer eq "M7"}]
        if {$in_m7} {
            foreach span $m7_rects {
                lappend kept "     RECT  [microns [lindex $span 0]] [microns [$die yMin]] [microns [lindex $span 1]] [microns [$die yMax]] ;"
            }
            incr replaced
        }
        continue
    }
    if {$in_obstruction && $in_m7 && [regexp {^\s*RECT\s} $line]} continue
    lappend kept $line
}
if {$replaced != 1} { error "the abstract has $replaced M7 obstruction layers, expected one" }
set channel [open $handoff_dir/$design.lef w]
puts $channel [join $kept \n]
close $channel

# PIN ORDER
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
set order [open $handoff_dir/${design}_pins.txt w]
puts $order "# $design pin order, written by make handoff (flow/handoff.tcl) and copied by make views"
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
