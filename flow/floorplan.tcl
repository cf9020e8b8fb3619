source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(LAYOUT_NETLIST)
link_design $design
read_constraints $::env(SDC)
set_wire_values

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# AREA OF THE SCAN NETLIST
# Flops are counted at the size of their scan twin, which replaces them after this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# A 3:2 core, wide west to east. The full outline is fixed at RTL freeze at 52% utilization by cells
# and macros: the frozen netlist (22 queues, 9,654 um2 of scan cells and 7,326 um2 of macros) gave
# 4,099 sites by 547 rows, and the die stays so while the netlist moves under later repair. The
# compact outline counts the spares too (131.6 um2) at 70%, which gives 3,547 sites by 473 rows.
set site_width 0.054
set row_height 0.270
set sites [dict get $outline sites]
set rows [dict get $outline rows]
if {[info exists ::env(CORE_SITES)]} {
    set sites $::env(CORE_SITES)
    set rows $::env(CORE_ROWS)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The margin holds the edge pins and the ends of the supply straps. It is 1.5 times wider on the
# west and east sides, so that the die keeps the core's 3:2.
set margin_x [expr {60 * $site_width}]
set margin_y [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit/openRoad/make_tracks.tcl

set report [open $flow_dir/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report "core_sites_rows $sites $rows"
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# MACROS
# Each memory is found by its master and its unit's instance path, banks in name order.
proc find_macros {master unit count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "${unit}*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count $master under $unit, found [llength $found]: $found"
    }
    return [lsort -dictionary $found]
}
set context [find_macros fakeram_256x128 u_request 1]
set sq_banks [find_macros fakeram7_64x256 u_sq_buffer 2]
lassign [dict get $outline pool] pool_master pool_count pool_orients
set prp_banks [find_macros $pool_master u_prp_pool $pool_count]

set core_west $margin_x
set core_south $margin_y
set core_east [expr {$margin_x + $core_width}]
set core_north [expr {$margin_y + $core_height}]

# Macro pins face a shared channel in pairs: the west macro of a pair is mirrored (MY) so that its
# pins look east. The channels are wide enough for each pair's pins to leave on M3 and M5.
set strip_width [dict get $outline strip_width]
set prp_channel 10.0
set sq_channel 12.0
set small_width 16.72
set small_height 42.0
set sq_width 33.25
set sq_height 46.8
set context_width 16.72
set context_height 84.0
set macro_east [expr {$core_east - $strip_width}]

# Macro corners snap to the M4 track pitch in y, so their pins sit on tracks, and to the site in x.
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

set y [snap $core_south 0.048]
if {$y < $core_south} { set y [expr {$y + 0.048}] }
if {$pool_count == 4} {
    # PRP pool, south edge: [bank 0 MY] channel [bank 1 R0][bank 2 MY] channel [bank 3 R0]
    # Banks 1 and 2 stand back to back with no gap.
    set prp_west [snap_down [expr {$macro_east - 4 * $small_width - 2 * $prp_channel}] $site_width]
    set x $prp_west
    foreach bank $prp_banks orient $pool_orients gap [list $prp_channel 0 $prp_channel 0] {
        place_macro -macro_name $bank -location [list $x $y] -orientation $orient -exact
        set x [expr {$x + $small_width + $gap}]
    }
} else {
    # PRP pool in one 256x256 SRAM, south edge at the east end of the macro area, mirrored so that
    # its pins face east to the strip, where the read data crossing stands. It stays east of the SQ
    # channel, so the channel's wires come down into the band.
    set pool_width 33.25
    set pool_channel [dict get $outline pool_channel]
    set prp_west [snap_down [expr {$macro_east - $pool_channel - $pool_width}] $site_width]
    place_macro -macro_name [lindex $prp_banks 0] -location [list $prp_west $y] -orientation $pool_orients -exact
}

# SQ buffer, north edge: [bank 0 MY] channel [bank 1 R0]
# In the compact core the band is too low to carry the read data of both banks around the east
# bank, so the east bank is mirrored to face the strip and only bank 0's data crosses it. The row
# also stands back from the strip, so the 2,048 flops of the SQ egress crossing keep the full strip
# width beside it.
set sq_west [snap_down [expr {$macro_east - [dict get $outline sq_setback] - 2 * $sq_width - $sq_channel}] $site_width]
set y [snap [expr {$core_north - $sq_height}] 0.048]
if {$y + $sq_height > $core_north} { set y [expr {$y - 0.048}] }
place_macro -macro_name [lindex $sq_banks 0] -location [list $sq_west $y] -orientation MY -exact
set x [expr {$sq_west + $sq_width + $sq_channel}]
place_macro -macro_name [lindex $sq_banks 1] -location [list $x $y] -orientation [dict get $outline sq_east_orient] -exact

# Context SRAM, north edge near the middle, pins facing west to the completion pipeline. It stays
# west of both macro rows, so the west-to-east band is not narrowed below it. In the compact core
# the rows beneath it are lower than the PRP row, so a corridor between the two keeps the west
# half joined to the band.
set context_gap [dict get $outline context_gap]
set context_east [expr {min(($core_west + $core_east) / 2 + $context_width / 2, $prp_west - $context_gap,
    $sq_west - $context_gap)}]
set x [snap [expr {$context_east - $context_width}] $site_width]
if {$x + $context_width > $context_east} { set x [expr {$x - $site_width}] }
set y [snap [expr {$core_north - $context_height}] 0.048]
if {$y + $context_height > $core_north} { set y [expr {$y - 0.048}] }
place_macro -macro_name $context -location [list $x $y] -orientation R0 -exact

foreach name [concat $context $sq_banks $prp_banks] {
    [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# KEEP-OUTS
# Rows stop 2 um from each macro. The pin channels get soft blockages, so that global placement
# leaves them to the buffers that repair adds at the SRAM pins.
set halo 2.0
proc soft_blockage {x1 y1 x2 y2} {
    set to_dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $to_dbu)}] [expr {round($y1 * $to_dbu)}] \
        [expr {round($x2 * $to_dbu)}] [expr {round($y2 * $to_dbu)}]]
    $blockage setSoft
}
set channel_pairs [list [lindex $sq_banks 0] [lindex $sq_banks 1]]
if {$pool_count == 4} {
    set channel_pairs [concat [lrange $prp_banks 0 3] $channel_pairs]
}
foreach {west east} $channel_pairs {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    soft_blockage [microns [$west_box xMax]] [microns [$west_box yMin]] \
        [microns [$east_box xMin]] [microns [$west_box yMax]]
}
if {$pool_count == 1 && [dict get $outline pool_channel] > 0} {
    set box [[$block findInst [lindex $prp_banks 0]] getBBox]
    soft_blockage [microns [$box xMax]] [microns [$box yMin]] $macro_east [microns [$box yMax]]
}

# Macros mirrored to face the strip get a keep-out of their own in front of their pins, as the
# channels have, so that placement leaves room there for the wires that leave the pins.
set strip_keepout [dict get $outline strip_keepout]
if {$strip_keepout > 0} {
    foreach name [concat $prp_banks [lindex $sq_banks 1]] {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        if {[$inst getOrient] ne "MY" || [microns [$box xMax]] < $macro_east - 0.1} continue
        soft_blockage [microns [$box xMax]] [microns [$box yMin]] [expr {[microns [$box xMax]] + $strip_keepout}] \
            [microns [$box yMax]]
    }
}

# TAPS
# Taps every 20 um keep each cell well inside the kit's 30 um, and the end caps are taps too,
# so short rows beside the macros are covered.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

save_stage 1_floorplan
