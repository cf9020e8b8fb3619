source [file dirname [info script]]/../flow/common.tcl
set stage $::env(WORST_STAGE)
set count $::env(WORST_COUNT)
set out_file $::env(WORST_OUT)

# STAGE
# From the clock tree on, the stage is timed with its propagated clocks, and a routed stage with its
# own extraction. Earlier stages are timed with ideal clocks and the placement estimate.
if {[regexp {^(7|8|9|10)_} $stage]} { set ::clock_tree_built 1 }
load_stage $stage
set spef $flow_dir/$stage.spef
if {[info exists ::env(WORST_SPEF)] && $::env(WORST_SPEF) ne ""} { set spef $::env(WORST_SPEF) }
if {[file exists $spef]} {
    read_spef $spef
    set wires "extracted parasitics ($spef)"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

proc unit_of {name} {
    set parts [split [regsub {/[^/]*$} $name {}] .]
    if {[llength $parts] < 2} { return "(top)" }
    join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .
}

proc master_of {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} { return port }
    get_property $cell ref_name
}

# WORST ENDPOINTS
# One path per endpoint, the worst first. Wire delay is the rise from a driver's output to the next
# input pin; the rest of the data path is cell delay.
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set out [open $out_file w]
puts $out "# $count worst setup endpoints at SS, stage $stage, $wires (make worst-paths, scripts/worst_paths.tcl)"
puts $out "# rank slack_ps start_clock start start_master end end_master levels data_ps wire_ps start_ps required_ps"
puts $out "# start_ps is the arrival at the start point (clock latency and clock to output); required_ps holds the capture latency"
set rank 0
set groups {}
foreach path [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 [expr {$count - 1}]] {
    incr rank
    set points [get_property $path points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set launch [get_property [lindex $points 0] arrival]
    set previous $launch
    set levels 0
    set wire 0.0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
        } else {
            incr levels
        }
        set previous $arrival
    }
    set data [expr {$previous - $launch}]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    puts $out [format "%2d %7.1f %s %s %s %s %s %d %.1f %.1f %.1f %.1f" $rank [get_property $path slack] \
        [get_name [get_property $path startpoint_clock]] $start_name [master_of $start_pin] \
        $end_name [master_of $end_pin] $levels $data $wire $launch [get_property $path required]]
    dict lappend groups "[unit_of $start_name] -> [unit_of $end_name]" [get_property $path slack]
}

# GROUPS BY UNIT
puts $out "# paths by start unit and end unit: count, worst slack in ps"
dict for {pair slacks} $groups {
    puts $out [format "# %-70s %3d %7.1f" $pair [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $out
puts "worst paths: $rank endpoints written to $out_file"
