source [file dirname [info script]]/common.tcl
load_stage 5_spares

set block [ord::get_db_block]
set db [ord::get_db]
set to_dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

source [file dirname [info script]]/netlist_queries.tcl

set flops {}
array set domain {}
# Spare flops hold no state that the function reads, so they stay out of the chains.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [clock_of [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk pcie_clk}} { error "flop [$inst getName] is clocked by '$clock'" }
    set domain($inst) $clock
    lappend flops $inst
}

# A flop that takes data from a flop of the other clock is the first stage of a synchronizer or
# a crossing's read register. No chain may end on one, since its output can be metastable in capture.
array set first_stage {}
foreach inst $flops {
    foreach source [flops_behind [[$inst findITerm D] getNet] 0] {
        if {[info exists domain($source)] && $domain($source) ne $domain($inst)} { set first_stage($inst) 1 }
    }
}
puts "scan: [array size first_stage] synchronizer first stages"

# CHAINS
# Chains 0 to 13 take the core_clk flops and chains 14 and 15 the pcie_clk flops, so no chain
# mixes clocks. Each clock's flops are cut into slices of equal count from west to east. A chain
# runs north through the west half of its slice and back south through the east half, so that it
# starts and ends near its pins on the south edge.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Flops behind one clock gate share a branch of the tree, so a chain takes them one after another,
# in the order in which the path meets them. A step between branches costs hold buffers for the skew
# between them, and ordering by location alone made thousands of such steps.
proc order_chain {members} {
    set placed [lmap inst $members { concat [centre $inst] $inst }]
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $placed $half end]]

    set groups {}
    set sums {}
    set position 0
    foreach item [concat $west $east] {
        set inst [lindex $item 2]
        set clock_net [[$inst findITerm CLK] getNet]
        dict lappend groups $clock_net $inst
        dict incr sums $clock_net $position
        incr position
    }
    set ranked [lmap {clock_net group} $groups { list [expr {[dict get $sums $clock_net] / double([llength $group])}] $group }]
    concat {*}[lmap item [lsort -real -index 0 $ranked] { lindex $item 1 }]
}
proc slice {members count} {
    set placed [lsort -integer -index 0 [lmap inst $members { concat [centre $inst] $inst }]]
    set total [llength $placed]
    set slices {}
    for {set index 0} {$index < $count} {incr index} {
        set low [expr {$index * $total / $count}]
        set high [expr {($index + 1) * $total / $count - 1}]
        lappend slices [lmap item [lrange $placed $low $high] { lindex $item 2 }]
    }
    return $slices
}

set core_flops {}
set pcie_flops {}
foreach inst $flops {
    if {$domain($inst) eq "core_clk"} { lappend core_flops $inst } else { lappend pcie_flops $inst }
}
set chains {}
foreach members [concat [slice $core_flops 14] [slice $pcie_flops 2]] {
    set chain [order_chain $members]
    # A chain that would end on a first stage ends on the flop before it instead.
    for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [info exists first_stage([lindex $chain $last])]} {incr last -1} {}
    if {$last < [llength $chain] - 1} {
        set chain [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [list [lindex $chain $last]]]
    }
    lappend chains $chain
}

# STITCHING
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}
proc new_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [$box xMin] [$box yMin]
}

set port_buffers {}
set index 0
foreach chain $chains {
    set port_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set port_out_term [$block findBTerm "scan_out\[$index\]"]
    lassign [port_location "scan_in\[$index\]"] x y
    set buffer [new_buffer "scan_in_buffer_$index" BUFx4_ASAP7_75t_R $x $y]
    [$buffer findITerm A] connect $port_in
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $previous
    lappend port_buffers $buffer

    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The scan output took a constant from synthesis and a port buffer; the buffer now reads the
    # chain's last flop and the tie cell goes.
    set port_out [$port_out_term getNet]
    set driver [driver_of $port_out]
    set driver_inst [$driver getInst]
    if {[string match TIE* [[$driver_inst getMaster] getName]]} {
        odb::dbInst_destroy $driver_inst
        lassign [port_location "scan_out\[$index\]"] x y
        set buffer [new_buffer "scan_out_buffer_$index" BUFx4_ASAP7_75t_R $x $y]
        [$buffer findITerm Y] connect $port_out
    } else {
        set buffer $driver_inst
    }
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [$tie_net getITermCount] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[$tie_net getITermCount] == 0} { odb::dbNet_destroy $tie_net }
    }
    [$buffer findITerm A] connect $previous
    lappend port_buffers $buffer

    puts [format "scan: chain %2d %s %5d flops" $index $domain([lindex $chain 0]) [llength $chain]]
    incr index
}

# SCAN ENABLE TREE
# Groups of 24 loads in placement order get a buffer at their centre, and the buffers are grouped
# again until one root buffer at the pin drives the rest.
proc spatial_order {terms} {
    set placed {}
    foreach iterm $terms {
        lassign [centre [$iterm getInst]] x y
        set column [expr {$x / 10000}]
        lappend placed [list $column [expr {$column % 2 ? -$y : $y}] $iterm]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $item 2 }
}
# Buffers that placement put on scan_en are taken out first, so the tree is built once, by location.
# Placement may also drive it through pairs of inverters, which go the same way. Every load must
# then be an even number of inverters from the pin.
proc enable_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            lappend loads {*}[enable_loads $output [expr {$inverted ^ [string match *INV* $master]}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {$inverted} {
            error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
set enable_net [[$block findBTerm scan_en] getNet]
set loads [enable_loads $enable_net]
foreach iterm $loads { $iterm connect $enable_net }
puts "scan: scan_en reaches [llength $loads] pins"
set level 0
while {[llength $loads] > 24 || $level == 0} {
    set loads [spatial_order $loads]
    set drivers {}
    set master [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]
    for {set start 0} {$start < [llength $loads]} {incr start 24} {
        set group [lrange $loads $start [expr {$start + 23}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "scan_enable_${level}_[llength $drivers]"
        set buffer [new_buffer $name $master [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set net [odb::dbNet_create $block ${name}_net]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
}
lassign [port_location scan_en] x y
set root [new_buffer scan_enable_root BUFx12_ASAP7_75t_R $x $y]
set root_net [odb::dbNet_create $block scan_enable_root_net]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm Y] connect $root_net
[$root findITerm A] connect $enable_net
puts "scan: scan_en tree of $level levels"

# Repair must not rebuild the tree.
set_dont_touch [get_nets scan_enable_*]
set_dont_touch [get_cells scan_enable_*]

# Timing-driven placement removed the scan_in buffers as needless, which left the ports on the first
# flop of each chain. Their nets stay free, so hold repair can still pad behind them.
set_dont_touch [get_cells [lmap buffer $port_buffers { $buffer getName }]]

# PLACEMENT OF THE NEW CELLS
global_connect
global_placement -incremental -timing_driven -density [dict get $outline place_density] -pad_left 1 -pad_right 1 -random_seed 1

# A legal placement lets the keep-out and tap checks read the real cell positions.
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
check_endpoints
check_supplies
check_names
report_design_area
foreach clock {core_clk pcie_clk} {
    report_checks -path_group $clock -group_path_count 3 -fields {fanout} -digits 1 > $flow_dir/6_timing_$clock.rpt
}
set summary [open $flow_dir/6_summary.txt w]
foreach clock {core_clk pcie_clk} {
    set worst 0.0
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
    }
    puts $summary [format "%s wns_ps %.1f tns_ps %.1f" $clock $worst $total]
}
set chain_file [open $flow_dir/6_chains.txt w]
set index 0
foreach chain $chains {
    puts $chain_file "$index $domain([lindex $chain 0]) [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    incr index
}
close $chain_file
close $summary

save_stage 6_scan_stitch

# Netlist for the equivalence proof, without the physical-only taps.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $flow_dir/6_scan_stitch.v
