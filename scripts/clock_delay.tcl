proc give_up {message} {
    puts "FAIL $message"
    puts "clock delay: FAIL"
    exit 1
}

foreach name {KIT_DIR LIB_DIR SDC CLOCK_DELAY_DEF CLOCK_DELAY_SPEF CLOCK_DELAY_CORNER CLOCK_DELAY_CLOCK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set kit $::env(KIT_DIR)
set lib_dir $::env(LIB_DIR)
set def_file $::env(CLOCK_DELAY_DEF)
set spef_file $::env(CLOCK_DELAY_SPEF)
set corner $::env(CLOCK_DELAY_CORNER)
set clock_name $::env(CLOCK_DELAY_CLOCK)

foreach path [list $def_file $spef_file $::env(SDC)] {
    if {![file exists $path]} { give_up "$path is missing" }
}
set libraries [lsort [glob -nocomplain $lib_dir/$corner/*.lib]]
if {![llength $libraries]} { give_up "no Liberty files for corner $corner in $lib_dir" }

# VIEWS
# The cell libraries are read before the SRAM views, whose units would otherwise set the reports' units.
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
set sram_masters $::env(SRAM_MASTERS)
foreach master $sram_masters { read_lef $kit/lef/$master.lef }
foreach file $libraries { read_liberty $file }
foreach master $sram_masters { read_liberty $lib_dir/$master.lib }
read_def $def_file
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef_file} message]} { give_up "$spef_file could not be read: $message" }
set_cmd_units -time ps -capacitance fF -distance um

set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} { give_up "$clock_name is not a clock of $::env(SDC)" }
set port [get_ports -quiet $clock_name]
if {![llength $port]} { give_up "$clock_name has no port of its own" }

# Arrivals are read from pins, which the timer only holds once it has timed the design.
with_output_to_variable ignored { report_worst_slack -max }
puts "clock delay: $clock_name at $corner, layout $def_file, parasitics $spef_file"
puts "clock delay: arrivals are the timer's late rising clock arrivals, with the constraints' derates and driving cell"

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} { format %.1f [expr {$value / double($::units)}] }

# SINKS
# Register clock pins, without the clock gates, which sit inside the tree, and without the SRAMs,
# which hang on buffers of their own.
set sinks {}
foreach pin [get_pins -of_objects [all_registers -clock $clock_name] -filter "is_clock"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master in $sram_masters} continue
    lappend sinks $pin
}
if {![llength $sinks]} { give_up "$clock_name reaches no register" }

# TREE WALK
# Every net of the tree is traced once, from its driver up to the port. A path is the list of tree
# cells from the root down to the cell that drives the net.
proc is_inverter {master} { regexp {^(CK)?INV} $master }

proc input_of {cell master} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] == 1} { return $inputs }
    if {[string match ICG* $master]} { return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] }
    give_up "$master [get_full_name $cell] in the tree of $::clock_name has no single clock input"
}

proc path_to {net} {
    global path_of_net port
    set name [get_full_name $net]
    if {[info exists path_of_net($name)]} { return $path_of_net($name) }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] != 1 || [get_full_name $ports] ne [get_full_name $port]} {
            give_up "net $name of the tree has neither a cell driver nor the clock port"
        }
        set path_of_net($name) {}
        return {}
    }
    if {[llength $drivers] > 1} { give_up "net $name of the tree has [llength $drivers] drivers" }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    set input [input_of $cell $master]
    set above [path_to [get_nets -of_objects $input]]
    set path_of_net($name) [concat $above [list [list [get_full_name $cell] $master $input $drivers $net $cell]]]
    return $path_of_net($name)
}

proc arrival {pin edge} {
    set value [get_property $pin arrival_max_$edge]
    if {![string is double -strict $value]} { give_up "no $edge arrival at [get_full_name $pin]" }
    return $value
}

proc other_edge {edge} { expr {$edge eq "rise" ? "fall" : "rise"} }

proc place_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc cell_centre {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# Length of the routed wire of a net in database units, or an empty string where it has none.
proc route_length {net} {
    global route_cache
    set name [get_full_name $net]
    if {[info exists route_cache($name)]} { return $route_cache($name) }
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} { return [set route_cache($name) ""] }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set previous ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$previous ne ""} { incr total [distance $point $previous] }
            set previous $point
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set previous [$decoder getPoint]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous ""
        }
    }
    return [set route_cache($name) $total]
}

# Pin and wire load of a net as the timer reports it, the larger of its two values (rise and fall, min and max).
proc net_load {net} {
    with_output_to_variable text [list report_net -digits 3 [get_full_name $net]]
    set load {}
    foreach kind {Pin Wire} {
        if {![regexp "$kind capacitance: (\[0-9.\]+)(-(\[0-9.\]+))?" $text -> low - high]} {
            give_up "no load reported for net [get_full_name $net]"
        }
        lappend load [expr {$high eq "" ? $low : $high}]
    }
    return $load
}

# Stages of the clock path to one sink: the source (port, its driving cell and the input net), then
# each tree cell with its own delay and the delay of the wire to the next stage or to the sink.
proc stages_of {sink} {
    set path [path_to [get_nets -of_objects $sink]]
    set edge rise
    set next_pin $sink
    set rows {}
    foreach entry [lreverse $path] {
        lassign $entry name master input output net cell
        set at_next [arrival $next_pin $edge]
        set at_output [arrival $output $edge]
        set in_edge [expr {[is_inverter $master] ? [other_edge $edge] : $edge}]
        set at_input [arrival $input $in_edge]
        set rows [linsert $rows 0 [list $name $master [expr {$at_output - $at_input}] [expr {$at_next - $at_output}] \
            $input $output $net $next_pin $cell]]
        set next_pin $input
        set edge $in_edge
    }
    set rows [linsert $rows 0 [list $::clock_name port 0.0 [arrival $next_pin $edge] "" "" "" $next_pin ""]]
    return $rows
}

proc vector_add {first second} { lmap a $first b $second { expr {$a + $b} } }

proc kind_of {master} {
    if {$master eq "port"} { return source }
    if {[string match ICG* $master]} { return gate }
    if {[is_inverter $master]} { return inverter }
    return buffer
}

# ALL SINKS
set depths {}
set arrivals {}
set cell_sum {}
set wire_sum {}
set level_count {}
array set leaf_sinks {}
array set below {}
array set spares_below {}
array set level_masters {}
set spares {}
set path_sums {0.0 0.0 0.0}
set gate_parts {}
foreach sink $sinks {
    set stages [stages_of $sink]
    set at_sink [arrival $sink rise]
    lappend arrivals [list $at_sink $sink]
    set depth [expr {[llength $stages] - 1}]
    dict incr depths $depth
    set cell_name [get_full_name [get_cells -of_objects $sink]]
    set is_spare [string match spare_* $cell_name]
    if {$is_spare} { lappend spares $sink }
    for {set level 0} {$level < [llength $stages]} {incr level} {
        lassign [lindex $stages $level] name master cell_delay wire_delay
        if {$level == 0} {
            lset path_sums 0 [expr {[lindex $path_sums 0] + $wire_delay}]
        } else {
            lset path_sums 1 [expr {[lindex $path_sums 1] + $cell_delay}]
            lset path_sums 2 [expr {[lindex $path_sums 2] + $wire_delay}]
        }
        dict set cell_sum $level [expr {[dict exists $cell_sum $level] ? [dict get $cell_sum $level] + $cell_delay : $cell_delay}]
        dict set wire_sum $level [expr {[dict exists $wire_sum $level] ? [dict get $wire_sum $level] + $wire_delay : $wire_delay}]
        dict incr level_count $level
        if {$level > 0} {
            set level_masters($level,$name) $master
            if {![info exists below($name)]} {
                set below($name) 0
                set spares_below($name) 0
            }
            incr below($name)
            if {$is_spare} { incr spares_below($name) }
        }
    }
    # Above, at and below the clock gate: cells and delay of each part.
    set part above
    set parts {above {0 0.0} gate {0 0.0} below {0 0.0}}
    foreach stage [lrange $stages 1 end] {
        lassign $stage name master cell_delay wire_delay
        if {[string match ICG* $master]} { set part gate }
        lassign [dict get $parts $part] cells delay
        dict set parts $part [list [expr {$cells + 1}] [expr {$delay + $cell_delay + $wire_delay}]]
        if {$part eq "gate"} { set part below }
    }
    set group [expr {[lindex [dict get $parts gate] 0] ? "gated" : "ungated"}]
    foreach {part value} $parts {
        lassign $value cells delay
        dict set gate_parts $group $part [expr {[dict exists $gate_parts $group $part] ?
            [vector_add [dict get $gate_parts $group $part] [list 1 $cells $delay]] : [list 1 $cells $delay]}]
    }

    set leaf_net [get_nets -of_objects $sink]
    set leaf [get_full_name $leaf_net]
    set leaf_object($leaf) $leaf_net
    lappend leaf_sinks($leaf) [list $at_sink $sink]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_sink
lassign [lindex $arrivals end] latest latest_sink
set total 0.0
foreach item $arrivals { set total [expr {$total + [lindex $item 0]}] }
set mean [expr {$total / [llength $arrivals]}]
set sink_count [llength $sinks]

puts [format "%s: %d sinks, %d leaf nets, %d tree cells, paths of %s stages" $clock_name $sink_count \
    [array size leaf_sinks] [array size below] \
    [join [lmap depth [lsort -integer [dict keys $depths]] { format "%d (%d sinks)" $depth [dict get $depths $depth] }] ", "]]
puts [format "%s: insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock_name $earliest $latest $mean \
    [expr {$latest - $earliest}]]
puts [format "FIGURE %s_%s_insertion_min_ps %.1f" $clock_name $corner $earliest]
puts [format "FIGURE %s_%s_insertion_max_ps %.1f" $clock_name $corner $latest]
puts [format "FIGURE %s_%s_insertion_mean_ps %.1f" $clock_name $corner $mean]
puts [format "FIGURE %s_%s_skew_ps %.1f" $clock_name $corner [expr {$latest - $earliest}]]

# PARASITICS ON THE TREE
# A tree net without extracted parasitics would be timed as a bare pin load, so it stops the run.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] { if {[regexp {^\s+(\S+)$} $line -> name]} { dict set unannotated $name 1 } }
set tree_drivers [list $clock_name]
foreach name [array names path_of_net] {
    set path $path_of_net($name)
    if {[llength $path]} { lappend tree_drivers [get_full_name [lindex $path end 3]] }
}
set missing [lmap name $tree_drivers { if {[dict exists $unannotated $name]} { set name } else continue }]
if {[llength $missing]} { give_up "[llength $missing] nets of the tree have no parasitics, such as [lindex $missing 0]" }
puts "$clock_name: all [llength $tree_drivers] nets of the tree have extracted parasitics"

# LATEST AND EARLIEST PATHS
proc report_path {title sink} {
    puts ""
    puts [format "%s: %s, %.1f ps" $title [get_full_name $sink] [arrival $sink rise]]
    puts [format "%-5s %-9s %-36s %-20s %7s %7s %6s %7s %7s %8s %8s" level kind cell master x_um y_um fanout \
        cell_ps wire_ps route_um next_um]
    set level 0
    foreach stage [stages_of $sink] {
        lassign $stage name master cell_delay wire_delay input output net next_pin cell
        if {$master eq "port"} {
            set driven [get_nets -of_objects $next_pin]
            set place [place_of [sta::get_port_pin $::port]]
            set from $place
            set cell_text "-"
        } else {
            set driven $net
            set place [cell_centre $cell]
            set from [place_of $output]
            set cell_text [format %.1f $cell_delay]
        }
        set fanout [llength [get_pins -of_objects $driven -filter "direction == input"]]
        set route [route_length $driven]
        puts [format "%-5s %-9s %-36s %-20s %7s %7s %6d %7s %7.1f %8s %8s" $level [kind_of $master] $name \
            [expr {$master eq "port" ? "-" : $master}] [microns [lindex $place 0]] [microns [lindex $place 1]] $fanout \
            $cell_text $wire_delay [expr {$route eq "" ? "-" : [microns $route]}] \
            [microns [distance $from [place_of $next_pin]]]]
        incr level
    }
}
report_path "latest sink" $latest_sink
report_path "earliest sink" $earliest_sink

# MEAN OVER ALL SINKS
puts ""
puts "mean over all $sink_count sinks, by level from the port:"
puts [format "%-5s %6s %-44s %8s %8s" level sinks cells cell_ps wire_ps]
foreach level [lsort -integer [dict keys $level_count]] {
    set count [dict get $level_count $level]
    set masters {}
    foreach key [array names level_masters $level,*] { dict incr masters $level_masters($key) }
    set text [join [lmap {master number} $masters { format "%d %s" $number [regsub {_ASAP7_75t_} $master _] }] ", "]
    if {$level == 0} { set text "port, driving cell and input net" }
    puts [format "%-5d %6d %-44s %8s %8.1f" $level $count $text \
        [expr {$level == 0 ? "-" : [format %.1f [expr {[dict get $cell_sum $level] / $count}]]}] \
        [expr {[dict get $wire_sum $level] / $count}]]
}

# AROUND THE CLOCK GATES
puts ""
if {[dict exists $gate_parts gated]} {
    set text {}
    foreach part {above gate below} {
        lassign [dict get $gate_parts gated $part] members cells delay
        lappend text [expr {$cells / double($members)}] [expr {$delay / $members}]
    }
    lassign $text above_cells above_delay - gate_delay below_cells below_delay
    puts [format "%s: %d gated sinks, on average %.1f cells and %.1f ps above the gate, %.1f ps in it, %.1f cells and %.1f ps below it" \
        $clock_name $members $above_cells $above_delay $gate_delay $below_cells $below_delay]
}
if {[dict exists $gate_parts ungated]} {
    lassign [dict get $gate_parts ungated above] members cells delay
    puts [format "%s: %d ungated sinks, on average %.1f cells and %.1f ps of tree" $clock_name $members \
        [expr {$cells / double($members)}] [expr {$delay / $members}]]
}

# SUMMARY
# The mean column's level rows average over the sinks whose paths have that level, and its totals over all sinks.
proc split_path {stages} {
    set source [lindex $stages 0 3]
    set cells 0.0
    set wires 0.0
    set largest ""
    set level 1
    foreach stage [lrange $stages 1 end] {
        lassign $stage name master cell_delay wire_delay
        set cells [expr {$cells + $cell_delay}]
        set wires [expr {$wires + $wire_delay}]
        set both [expr {$cell_delay + $wire_delay}]
        if {$largest eq "" || $both > [lindex $largest 1]} { set largest [list $level $both] }
        incr level
    }
    list $source $cells $wires $largest
}
set columns [list [stages_of $latest_sink] [stages_of $earliest_sink]]
set mean_split [lmap sum $path_sums { expr {$sum / $sink_count} }]
set mean_stages {}
foreach level [lsort -integer [dict keys $level_count]] {
    set count [dict get $level_count $level]
    lappend mean_stages [list level$level mean [expr {[dict get $cell_sum $level] / $count}] \
        [expr {[dict get $wire_sum $level] / $count}]]
}
lappend columns $mean_stages
set deepest [tcl::mathfunc::max {*}[lmap stages $columns { llength $stages }]]

puts ""
puts "summary, ps:"
puts [format "%-22s %9s %9s %9s" item latest earliest mean]
for {set level 0} {$level < $deepest} {incr level} {
    foreach part {cell wire} index {2 3} {
        if {$level == 0 && $part eq "cell"} continue
        set values [lmap stages $columns {
            expr {$level < [llength $stages] ? [format %.1f [lindex $stages $level $index]] : "-"}
        }]
        puts [format "%-22s %9s %9s %9s" [expr {$level == 0 ? "source" : "level $level $part"}] {*}$values]
    }
}
set splits [lmap stages $columns { split_path $stages }]
lset splits 2 [concat $mean_split [list [lindex $splits 2 3]]]
set totals [list [arrival $latest_sink rise] [arrival $earliest_sink rise] $mean]
puts [format "%-22s %9.1f %9.1f %9.1f" total {*}$totals]
foreach item {source "tree cells" "tree wires"} index {0 1 2} {
    puts [format "%-22s %9.1f %9.1f %9.1f" $item {*}[lmap split $splits { lindex $split $index }]]
    puts [format "%-22s %8.1f%% %8.1f%% %8.1f%%" "  share" {*}[lmap split $splits total $totals {
        expr {100.0 * [lindex $split $index] / $total}
    }]]
}
puts [format "%-22s %9s %9s %9s" "largest level (ps)" {*}[lmap split $splits {
    format "%d (%.1f)" {*}[lindex $split 3]
}]]

# LEAF NETS
set per_net {}
set spreads {}
set leaf_outputs {}
foreach leaf [array names leaf_sinks] {
    dict incr per_net [llength $leaf_sinks($leaf)]
    set values [lsort -real [lmap item $leaf_sinks($leaf) { lindex $item 0 }]]
    lappend spreads [list [expr {[lindex $values end] - [lindex $values 0]}] $leaf]
    set path [path_to $leaf_object($leaf)]
    if {[llength $path]} { lappend leaf_outputs [arrival [lindex $path end 3] rise] }
}
set spreads [lsort -real -index 0 $spreads]
set spread_sum 0.0
foreach item $spreads { set spread_sum [expr {$spread_sum + [lindex $item 0]}] }
puts ""
puts [format "%s: sinks per leaf net (count:nets) %s" $clock_name \
    [join [lmap count [lsort -integer [dict keys $per_net]] { format "%d:%d" $count [dict get $per_net $count] }] " "]]
set leaf_outputs [lsort -real $leaf_outputs]
puts [format "%s: leaf drivers switch from %.1f to %.1f ps, a spread of %.1f ps" $clock_name \
    [lindex $leaf_outputs 0] [lindex $leaf_outputs end] [expr {[lindex $leaf_outputs end] - [lindex $leaf_outputs 0]}]]
puts [format "%s: within a leaf net the sinks differ by %.1f ps on average and %.1f ps at most (%s)" $clock_name \
    [expr {$spread_sum / [llength $spreads]}] [lindex $spreads end 0] [lindex $spreads end 1]]

# SPREAD OF THE SINKS
proc box_of {pins} {
    set xs [lmap pin $pins { lindex [place_of $pin] 0 }]
    set ys [lmap pin $pins { lindex [place_of $pin] 1 }]
    format "x %s to %s um, y %s to %s um" [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::max {*}$xs]] \
        [microns [tcl::mathfunc::min {*}$ys]] [microns [tcl::mathfunc::max {*}$ys]]
}
set port_place [place_of [sta::get_port_pin $port]]
puts [format "%s: port at %s %s um" $clock_name [microns [lindex $port_place 0]] [microns [lindex $port_place 1]]]
puts "$clock_name: sinks at [box_of $sinks]"
set functional [lmap sink $sinks { if {$sink in $spares} continue; set sink }]
if {[llength $spares]} { puts "$clock_name: without the spare flops at [box_of $functional]" }
set farthest [lindex [lsort -integer -index 0 [lmap sink $sinks { list [distance $port_place [place_of $sink]] $sink }]] end]
puts [format "%s: farthest sink from the port %s um (%s)" $clock_name [microns [lindex $farthest 0]] \
    [get_full_name [lindex $farthest 1]]]

# SPARE FLOPS
# Minimum spanning tree of pin places, for the wire that a group of pins adds to a net.
proc spanning_length {places} {
    if {[llength $places] < 2} { return 0 }
    set inside [list [lindex $places 0]]
    set outside [lrange $places 1 end]
    set total 0
    while {[llength $outside]} {
        set best ""
        set index 0
        foreach place $outside {
            foreach member $inside {
                set length [distance $place $member]
                if {$best eq "" || $length < $best} {
                    set best $length
                    set best_index $index
                }
            }
            incr index
        }
        incr total $best
        lappend inside [lindex $outside $best_index]
        set outside [lreplace $outside $best_index $best_index]
    }
    return $total
}

puts ""
puts "$clock_name: [llength $spares] spare flops among the sinks"
set spare_nets {}
foreach spare $spares {
    set net [get_nets -of_objects $spare]
    set path [path_to $net]
    lassign [lindex $path end] driver master input output
    puts [format "spare %s: leaf net %s, %d sinks, driven by %s (%s) %s um away, %.1f ps" \
        [get_full_name $spare] [get_full_name $net] [llength $leaf_sinks([get_full_name $net])] $driver $master \
        [microns [distance [place_of $output] [place_of $spare]]] [arrival $spare rise]]
    dict lappend spare_nets [get_full_name $net] $spare
}
dict for {leaf on_net} $spare_nets {
    set net $leaf_object($leaf)
    lassign [net_load $net] pin_load wire_load
    set spare_pins 0.0
    foreach spare $on_net {
        set lib_pin [get_lib_pins -quiet */[get_property [get_cells -of_objects $spare] ref_name]/[get_property $spare lib_pin_name]]
        set spare_pins [expr {$spare_pins + [get_property [lindex $lib_pin 0] capacitance]}]
    }
    set all_places [lmap pin [get_pins -of_objects $net] { place_of $pin }]
    set kept_places [lmap pin [get_pins -of_objects $net] { if {$pin in $on_net} continue; place_of $pin }]
    set extra [expr {[spanning_length $all_places] - [spanning_length $kept_places]}]
    set route [route_length $net]
    if {$route ne "" && $route > 0} {
        set wire_share [expr {$wire_load * $extra / double($route)}]
    } else {
        set wire_share [expr {$wire_load * $extra / double(max(1, [spanning_length $all_places]))}]
    }
    puts [format "net %s: pins %.2f fF, wire %.2f fF on %s um" $leaf $pin_load $wire_load \
        [expr {$route eq "" ? "-" : [microns $route]}]]
    puts [format "net %s: the %d spare flops add %.2f fF of pins and about %s um (%.2f fF) of wire, %.0f%% of its load" \
        $leaf [llength $on_net] $spare_pins [microns $extra] $wire_share \
        [expr {100.0 * ($spare_pins + $wire_share) / ($pin_load + $wire_load)}]]
    set path [path_to $net]
    foreach entry [lreverse $path] {
        lassign $entry name master input output driven
        lassign [net_load $driven] pins wire
        puts [format "    %-30s %-20s drives %6.2f fF, %4d sinks below, %d of them spares" $name $master \
            [expr {$pins + $wire}] $below($name) $spares_below($name)]
    }
}
set spare_only [lmap name [array names below] { if {$below($name) == $spares_below($name)} { set name } else continue }]
puts "$clock_name: [llength $spare_only] tree cells serve spare flops alone[expr {[llength $spare_only] ? ": [join $spare_only {, }]" : ""}]"

puts "clock delay ($clock_name, $corner): done"
