source [file dirname [info script]]/common.tcl
load_stage 2_scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set die_east [microns [$die xMax]]
set die_north [microns [$die yMax]]

# Ports of one prefix, bus bits in index order.
proc ports_of {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# Pins are spread evenly from one end of the span to the other, alternating between the two layers.
proc spread {names edge layers low high} {
    global die_east die_north
    set count [llength $names]
    set step [expr {($high - $low) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_east $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_north] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# WEST EDGE, CORE_CLK
# The descriptor ingress takes the south part, the NoC port the north part near the completion pipeline.
set desc [ports_of desc_*]
set noc [ports_of noc_*]
set split [expr {$core_south + ($core_north - $core_south) * [llength $desc] / double([llength $desc] + [llength $noc])}]
spread $desc west {M4 M6} $core_south $split
spread $noc west {M4 M6} $split $core_north

# EAST EDGE, PCIE_CLK
# South to north as the memories behind them: PRP reads by the pool, completions through the
# band, submission entries by the SQ buffer.
set prp [ports_of prp_*]
set cqe [ports_of cqe_*]
set sqe [ports_of sqe_*]
set total [expr {double([llength $prp] + [llength $cqe] + [llength $sqe])}]
set height [expr {$core_north - $core_south}]
set first [expr {$core_south + $height * [llength $prp] / $total}]
set second [expr {$first + $height * [llength $cqe] / $total}]
spread $prp east {M4 M6} $core_south $first
spread $cqe east {M4 M6} $first $second
spread $sqe east {M4 M6} $second $core_north

# NORTH EDGE, CLOCKS AND RESETS
# Each clock enters above the middle of its registers: core_clk over the west and centre,
# pcie_clk over the east strip.
set strip_west [expr {$core_east - [dict get $outline strip_width]}]
set core_middle [expr {($core_west + $strip_west) / 2}]
set strip_middle [expr {($strip_west + $core_east) / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $core_middle $die_north] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$core_middle + 2.0}] $die_north] -force_to_die_boundary
place_pin -pin_name pcie_clk -layer M5 -location [list $strip_middle $die_north] -force_to_die_boundary
place_pin -pin_name pcie_rst_n -layer M5 -location [list [expr {$strip_middle + 2.0}] $die_north] -force_to_die_boundary

# SOUTH EDGE, TEST
# Chains 0 to 13 cover the core_clk flops in slices from west to east, chains 14 and 15 the east
# strip. Each chain starts and ends at the south edge below its slice.
set core_chains {}
for {set chain 0} {$chain < 14} {incr chain} { lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]" }
spread $core_chains south {M5} $core_west $strip_west
spread [list "scan_in\[14\]" "scan_out\[14\]" "scan_in\[15\]" "scan_out\[15\]"] south {M5} $strip_west $core_east
place_pin -pin_name scan_en -layer M5 -location [list [expr {$strip_west - 1.0}] 0] -force_to_die_boundary

set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 } }
    if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

save_stage 3_pins
