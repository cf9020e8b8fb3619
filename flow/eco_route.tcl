source [file dirname [info script]]/common.tcl

# SCRATCH DATABASE
# The router rips up and moves the wires of neighbours and clock trunks that it is free to touch,
# whatever their wire type. Here every net that the change leaves alone becomes a special net with
# its shapes as special wires, which the router takes as fixed, and only the listed nets are
# routed. Their wiring then goes back into the edited DEF.
read_layouts
read_def $flow_dir/10_eco_edit.def
set block [ord::get_db_block]

set channel [open $flow_dir/10_eco_nets.txt r]
set routed [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel

# HELD WIRES
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $routed} continue
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring with $shapes shapes, [llength $routed] nets to route"

# ROUTING
# The changed nets stay on M2 to M5, clear of the reserved M7 stripes and of M8 and M9.
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -output_drc $flow_dir/10_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
    -droute_end_iter 64 -verbose 1
write_def $flow_dir/10_eco_routed.def
