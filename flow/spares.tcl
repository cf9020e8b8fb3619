source [file dirname [info script]]/common.tcl
load_stage 5_global_place

set block [ord::get_db_block]
set db [ord::get_db]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
source [file dirname [info script]]/netlist_queries.tcl

# MIX
set mix {}
set channel [open [file dirname [info script]]/spare_mix.txt r]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "distance_um"} {
        set distance_limit [lindex $line 1]
        continue
    }
    lassign $line kind master count
    if {[$db findMaster $master] eq "NULL"} { error "spare master $master is not in the libraries" }
    lappend mix [list $kind $master $count]
}
close $channel
if {![info exists distance_limit] || ![llength $mix]} { error "spare_mix.txt gives no mix or no distance" }

# CORE ROWS
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]]]
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_west [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
set core_east [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
set core_south [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set core_north [expr {[tcl::mathfunc::max {*}[lmap row $rows { lindex $row 0 }]] + $row_height}]

# MACROS AND CHANNELS
# A cluster keeps 2 um from every macro, as the rows do. The lattice stays out of the pin channels,
# which belong to the buffers at the SRAM pins, but a cell in a channel can get a cluster there.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - 2.0}] [expr {[microns [$box yMin]] - 2.0}] \
        [expr {[microns [$box xMax]] + 2.0}] [expr {[microns [$box yMax]] + 2.0}]]
}
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts "spares: core [format %.1f [expr {$core_east - $core_west}]] x [format %.1f [expr {$core_north - $core_south}]] um, [llength $rows] rows, [llength $keepouts] macros, [llength $channels] channels"

# RESERVED M7 STRIPES
# A metal fix under a stripe must stay on M2 to M6, so each cluster reports whether it lies under one.
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    lappend stripes [list [microns [$box xMin]] [microns [$box xMax]]]
}
puts "spares: [llength $stripes] reserved M7 stripes"
proc under_stripe {x} {
    foreach stripe $::stripes {
        if {$x >= [lindex $stripe 0] && $x <= [lindex $stripe 1]} { return 1 }
    }
    return 0
}

# FUNCTIONAL CELLS AND UNITS
set cells {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match TAPCELL* [$master getName]]} continue
    lassign [centre $inst] x y
    lappend cells [list $x $y]
    if {[string match SDFH* [$master getName]]} {
        set unit [lindex [split [$inst getName] .] 0]
        lappend flops [list $x $y [clock_of [[$inst findITerm CLK] getNet]] $unit]
    }
}
puts "spares: [llength $cells] functional cells, [llength $flops] flops"

# CLUSTER FOOTPRINT
# The cells of a cluster stand in four rows, so a cluster is about 3 um wide.
set footprint_rows 4
set total_width 0.0
foreach item $mix {
    lassign $item kind master count
    set total_width [expr {$total_width + $count * [microns [[$db findMaster $master] getWidth]]}]
}
set total_width [expr {$total_width + 2 * [microns [[$db findMaster TIEHIx1_ASAP7_75t_R] getWidth]]}]
set footprint_width [expr {ceil($total_width / $footprint_rows / $site_width + 2) * $site_width}]
set footprint_height [expr {$footprint_rows * $row_height}]

proc free_at {x y {in_channel 0}} {
    global keepouts channels footprint_width footprint_height core_west core_east core_south core_north
    set x1 [expr {$x - $footprint_width / 2}]
    set x2 [expr {$x + $footprint_width / 2}]
    set y1 [expr {$y - $footprint_height / 2}]
    set y2 [expr {$y + $footprint_height / 2}]
    if {$x1 < $core_west + 1.0 || $x2 > $core_east - 1.0 || $y1 < $core_south + 1.0 || $y2 > $core_north - 1.0} { return 0 }
    foreach box [expr {$in_channel ? $keepouts : [concat $keepouts $channels]}] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
    }
    return 1
}
# The free point nearest to (x, y), searched outwards in steps of 1 um.
proc nearest_free {x y radius {in_channel 0}} {
    if {[free_at $x $y $in_channel]} { return [list $x $y] }
    for {set step 1} {$step <= $radius} {incr step} {
        for {set dx -$step} {$dx <= $step} {incr dx} {
            foreach dy [list [expr {$step - abs($dx)}] [expr {abs($dx) - $step}]] {
                if {[free_at [expr {$x + $dx}] [expr {$y + $dy}] $in_channel]} {
                    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
    }
    return ""
}

# CLUSTER SITES
# A lattice whose pitch is the distance limit less 5 um leaves every cell within the pitch of a
# cluster in open rows. The 5 um are kept for the moves of stitching, repair and legalisation.
# Lattice points under a macro move to the nearest free point within half a pitch, or are dropped.
set pitch [expr {$distance_limit - 5.0}]
set columns [expr {int(ceil(($core_east - $core_west) / $pitch))}]
set lines [expr {int(ceil(($core_north - $core_south) / $pitch))}]
set step_x [expr {($core_east - $core_west) / $columns}]
set step_y [expr {($core_north - $core_south) / $lines}]
set sites {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_west + ($column + 0.5) * $step_x}]
        set y [expr {$core_south + ($line + 0.5) * $step_y}]
        set point [nearest_free $x $y [expr {int(min($step_x, $step_y) / 2)}]]
        if {$point ne ""} { lappend sites $point }
    }
}
puts "spares: lattice of $columns x $lines at [format %.1f $step_x] x [format %.1f $step_y] um gives [llength $sites] sites"

# ROW POINTS
# Cover is judged on points along the rows, not on today's cells, so that the buffers that the tree
# and repair add later, in the channels too, find a cluster within the limit.
set points {}
foreach row $rows {
    lassign $row y x1 x2
    set index [expr {round(($y - $core_south) / $row_height)}]
    if {$index % 5 && $y + 2 * $row_height < $core_north} continue
    set y [expr {$y + $row_height / 2}]
    for {set x [expr {$x1 + 0.5}]} {$x < $x2 - 0.5} {set x [expr {$x + 2.0}]} { lappend points [list $x $y] }
    lappend points [list [expr {$x2 - 0.5}] $y]
}
puts "spares: [llength $points] row points"

proc farthest_point {points} {
    global sites
    set worst -1.0
    set worst_point ""
    foreach point $points {
        lassign $point x y
        set nearest ""
        foreach site $sites {
            set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point $point
        }
    }
    list $worst $worst_point
}
# Points beside the macros or in a channel can still be farther than the pitch. The farthest one and
# the uncovered points within a pitch of it get a cluster at the free point nearest to their mean,
# until none is left. A channel then takes one or two clusters, not one at each end.
proc uncovered_near {cell} {
    global points sites pitch
    set group {}
    foreach other $points {
        lassign $other x y
        if {abs($x - [lindex $cell 0]) + abs($y - [lindex $cell 1]) > $pitch} continue
        set covered 0
        foreach site $sites {
            if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $pitch} {
                set covered 1
                break
            }
        }
        if {!$covered} { lappend group [list $x $y] }
    }
    return $group
}
while {1} {
    lassign [farthest_point $points] worst point
    if {$worst <= $pitch} break
    set group [uncovered_near $point]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set point [nearest_free $mean_x $mean_y 40 1]
    if {$point eq ""} { error "no free point near the row points at $mean_x $mean_y" }
    puts [format "spares: extra site at %.1f %.1f for %d row points, the farthest %.1f um from a cluster" \
        {*}$point [llength $group] $worst]
    lappend sites $point
}
lassign [farthest_point $cells] cell_worst cell
puts [format "spares: %d sites, largest distance %.1f um from a row point and %.1f um from a placed cell (at %.1f %.1f)" \
    [llength $sites] $worst $cell_worst {*}$cell]

# Sites are numbered by lattice line from the south, then from the west.
set keyed [lmap site $sites { list [expr {int(([lindex $site 1] - $core_south) / $step_y)}] {*}$site }]
set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
set sites [lmap site $keyed { lrange $site 1 2 }]

# CLOCK OF EACH CLUSTER
# The spare flops take the clock that most flops within a pitch have, so that a retimed bit joins
# its own domain.
proc cluster_clock {x y} {
    global flops pitch
    set counts [dict create core_clk 0 pcie_clk 0]
    foreach flop $flops {
        lassign $flop fx fy clock
        if {$clock ni {core_clk pcie_clk}} continue
        if {abs($fx - $x) + abs($fy - $y) <= $pitch} { dict incr counts $clock }
    }
    expr {[dict get $counts pcie_clk] > [dict get $counts core_clk] ? "pcie_clk" : "core_clk"}
}
# Only registers keep the unit in their names, so the units around a cluster are counted by flops.
proc cluster_units {x y} {
    global flops pitch
    set counts [dict create]
    foreach flop $flops {
        lassign $flop fx fy clock unit
        if {abs($fx - $x) + abs($fy - $y) <= $pitch} { dict incr counts $unit }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    join [lmap {unit count} [lrange $ranked 0 3] { string cat $unit " " $count }] ", "
}

# SPARES
# Every input but a flop's clock goes to the cluster's tie-low cell, and every output is left open.
# The tie-high cell stands by for a fix that needs a one. Gates and ties are dont_touch, so repair
# leaves them. Flops stay free until the tree is built, since the tree builder stops on a
# dont_touch sink.
proc new_cell {name master_name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    set to_dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $to_dbu)}] [expr {round($y * $to_dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}
set spare_cells {}
set spare_gates {}
set index 0
foreach site $sites {
    lassign $site x y
    set clock [cluster_clock $x $y]
    set clock_net [[$block findBTerm $clock] getNet]

    set members {}
    foreach item $mix {
        lassign $item kind master count
        for {set number 0} {$number < $count} {incr number} { lappend members [list spare_${index}_${kind}_$number $master] }
    }
    lappend members [list spare_${index}_tie_high TIEHIx1_ASAP7_75t_R] [list spare_${index}_tie_low TIELOx1_ASAP7_75t_R]

    # Cells are laid west to east in four rows from the south-west corner of the footprint.
    set row_width [expr {$footprint_width - 2 * $site_width}]
    set left [expr {$x - $row_width / 2}]
    set bottom [expr {$y - $footprint_height / 2}]
    set cursor 0.0
    set row 0
    set placed {}
    foreach member $members {
        lassign $member name master
        set width [microns [[$db findMaster $master] getWidth]]
        if {$cursor + $width > $row_width + 1e-6} {
            incr row
            set cursor 0.0
        }
        set inst [new_cell $name $master [expr {$left + $cursor}] [expr {$bottom + $row * $row_height}]]
        set cursor [expr {$cursor + $width}]
        dict set placed $name $inst
    }

    set zero [odb::dbNet_create $block spare_${index}_zero]
    set one [odb::dbNet_create $block spare_${index}_one]
    [[dict get $placed spare_${index}_tie_low] findITerm L] connect $zero
    [[dict get $placed spare_${index}_tie_high] findITerm H] connect $one
    dict for {name inst} $placed {
        if {[string match *_tie_* $name]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $zero
            }
        }
        lappend spare_cells $inst
        if {![string match *_flop_* $name]} { lappend spare_gates $name }
    }
    lappend spare_gates spare_${index}_tie_high spare_${index}_tie_low

    puts [format "spares: cluster %2d at %6.1f %6.1f %s%s, flops near: %s" $index $x $y $clock \
        [expr {[under_stripe $x] ? " under M7 stripe" : ""}] [cluster_units $x $y]]
    incr index
}
global_connect
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets {spare_*_zero spare_*_one}]
puts "spares: [llength $spare_cells] spare cells in $index clusters"

# LEGALISATION
# The spares are legalised with the design and then held FIRM, so that the incremental placement
# after stitching and later legalisation leave the clusters where they are.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
check_placement

save_stage 5_spares
