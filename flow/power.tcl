source [file dirname [info script]]/common.tcl
load_stage 3_pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set to_dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# M7 RESERVATION
# The chip routes over this block on a third of the M7 tracks. They are kept free as vertical
# stripes of 112 tracks in every 336 (21.504 um), blocked across the whole die height. A part
# period at the east end is blocked for a third of its width too.
set m7 [$tech findLayer M7]
set m7_pitch 0.064
set period [expr {336 * $m7_pitch}]
set reserved [expr {112 * $m7_pitch}]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $period}]} {
    set width [expr {min($reserved, max(($die_width - $x) / 3.0, 0.0))}]
    if {$width < $reserved} { set width [expr {ceil($width / $m7_pitch) * $m7_pitch}] }
    odb::dbObstruction_create $block $m7 [expr {round($x * $to_dbu)}] 0 \
        [expr {round(min($x + $width, $die_width) * $to_dbu)}] [expr {round($die_height * $to_dbu)}]
}

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 every 5.4 um, M7 straps in the free two thirds of each
# reservation period, and an M8 and M9 mesh whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The first VDD strap on M7 stands 4 um into the free part of the period, VSS 3 um after it.
set core_west [microns [$core xMin]]
set m7_offset [expr {$reserved + 4.0 - $core_west}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.456 -pitch $period -offset $m7_offset
# M8 follows the M6 pitch, each strap 0.36 um beside the M6 strap of its net, so the SRAM current
# climbs the sparse M7 straps only a few tenths of a micron before it reaches M8.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.055 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch $period -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the stacked vias of the upper layers at the deck's spacing. A cut under a strap
# wider than itself breaks the deck's same-width rule (a class that stock grids break too). Between
# M7 and M8 a full array put 147 cuts in each crossing and 17,000 such markers in the sampled
# windows. Eight rows of the seven columns keep the drop within 0.3 mV of the full array, where
# eight cuts added 1.4 mV. The M6 to M7 array stays whole, since two cuts there added 2.8 mV.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' supply rails are on M4; the core's M5 straps cross them and drop vias onto them.
define_pdn_grid -name sram -macro -cells $sram_masters \
    -voltage_domains CORE -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_power
