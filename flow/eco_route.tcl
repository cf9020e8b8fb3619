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

# CLOCK SPACING
# The router spaces new wires from fixed shapes by the LEF rule alone, whatever rule their net has.
# With ECO_CLOCK_SPACING=rule every shape of a path that carries a non-default rule is ringed with
# special wiring of a net of its own, as wide as the rule's spacing beyond the LEF's, so that new
# wires keep the rule's spacing from the shape. Tapered paths keep the default rule and get no ring.
# lef leaves the rings out, as release 1.3 was routed.
set clock_spacing [expr {[info exists ::env(ECO_CLOCK_SPACING)] ? $::env(ECO_CLOCK_SPACING) : "rule"}]
if {$clock_spacing ni {rule lef}} { error "eco: ECO_CLOCK_SPACING is $clock_spacing, not rule or lef" }

# Shapes of the net's paths that carry its rule, each as a layer, a box and the extra spacing.
proc rule_shapes {net} {
    set rule [$net getNonDefaultRule]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set shapes {}
    set layer NULL
    set ruled 0
    set point {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set ruled 0
            set point {}
            continue
        }
        if {$code == $odb::dbWireDecoder_RULE} {
            set ruled 1
            continue
        }
        set layer_rule [expr {$ruled ? [$rule getLayerRule $layer] : "NULL"}]
        set width [expr {$layer_rule eq "NULL" ? [$layer getWidth] : [$layer_rule getWidth]}]
        if {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y extension
            if {$extension eq ""} { set extension [expr {$width / 2}] }
            if {[llength $point] && $layer_rule ne "NULL"} {
                lassign $point last_x last_y last_extension
                set half [expr {$width / 2}]
                if {$x + $y < $last_x + $last_y} {
                    set low [list $x $y $extension]
                    set high $point
                } else {
                    set low $point
                    set high [list $x $y $extension]
                }
                lassign $low low_x low_y low_extension
                lassign $high high_x high_y high_extension
                if {$x == $last_x} {
                    set box [list [expr {$x - $half}] [expr {$low_y - $low_extension}] [expr {$x + $half}] \
                        [expr {$high_y + $high_extension}]]
                } else {
                    set box [list [expr {$low_x - $low_extension}] [expr {$y - $half}] \
                        [expr {$high_x + $high_extension}] [expr {$y + $half}]]
                }
                lappend shapes [list $layer $box]
            }
            set point [list $x $y $extension]
        } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign $point x y
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                if {$ruled && [$box_layer getType] eq "ROUTING" && [$rule getLayerRule $box_layer] ne "NULL"} {
                    lappend shapes [list $box_layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
                }
            }
            set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        } elseif {$code == $odb::dbWireDecoder_RECT && $layer_rule ne "NULL"} {
            lassign $point x y
            lassign [$decoder getRect] left bottom right top
            lappend shapes [list $layer [list [expr {$x + $left}] [expr {$y + $bottom}] \
                [expr {$x + $right}] [expr {$y + $top}]]]
        }
    }
    # An odd ring width is rounded up, since the router refuses a special wire that is odd both ways.
    set found {}
    foreach item $shapes {
        lassign $item layer box
        set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
        if {$extra > 0} { lappend found [list $layer $box [expr {$extra + $extra % 2}]] }
    }
    return $found
}

if {$clock_spacing eq "rule"} {
    if {[$block findNet eco_clock_keepout] ne "NULL"} { error "eco: the design already has a net eco_clock_keepout" }
    set keepout [odb::dbNet_create $block eco_clock_keepout]
    $keepout setSpecial
    set rings [odb::dbSWire_create $keepout ROUTED]
}

# HELD WIRES
set held 0
set shapes 0
set ringed_shapes 0
set ringed_nets 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $routed} continue
    if {$clock_spacing eq "rule" && [$net getNonDefaultRule] ne "NULL"} {
        set ringed [rule_shapes $net]
        foreach item $ringed {
            lassign $item layer box extra
            lassign $box left bottom right top
            set outer_bottom [expr {$bottom - $extra}]
            set outer_top [expr {$top + $extra}]
            odb::dbSBox_create $rings $layer [expr {$left - $extra}] $outer_bottom $left $outer_top STRIPE
            odb::dbSBox_create $rings $layer $right $outer_bottom [expr {$right + $extra}] $outer_top STRIPE
            odb::dbSBox_create $rings $layer $left $outer_bottom $right $bottom STRIPE
            odb::dbSBox_create $rings $layer $left $top $right $outer_top STRIPE
            incr ringed_shapes
        }
        if {[llength $ringed]} { incr ringed_nets }
    }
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
puts "eco: ECO_CLOCK_SPACING $clock_spacing, $ringed_shapes shapes of $ringed_nets nets with a rule ringed"

# ROUTING
# The changed nets stay on M2 to M5, clear of the reserved M7 stripes and of M8 and M9.
set_routing_layers -signal M2-M5
global_route -verbose
set report [expr {$clock_spacing eq "rule" ? "10_eco_route_rings_drc.rpt" : "10_eco_route_drc.rpt"}]
detailed_route -output_drc $flow_dir/$report -bottom_routing_layer M2 -top_routing_layer M5 \
    -droute_end_iter 64 -verbose 1

# The router counts every place where a ring meets its own clock wire as a violation, though both are
# held, and obstructions in place of the ring net fare the same. So the rings are taken out after
# routing, and the layout is checked again without them.
if {$clock_spacing eq "rule"} {
    odb::dbNet_destroy $keepout
    drt::check_drc -output_file $flow_dir/10_eco_route_drc.rpt
}
write_def $flow_dir/10_eco_routed.def
