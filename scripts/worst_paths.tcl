source [file dirname [info script]]/../flow/common.tcl
set stage $::env(WORST_STAGE)
set count $::env(WORST_COUNT)
set out_file $::env(WORST_OUT)

# STAGE
# From the clock tree on, the stage is timed with its propagated clocks, and a routed stage with its
# own extraction. Earlier stages are timed with ideal clocks and the placement estimate.
source [file dirname [info script]]/timed_stage.tcl
if {[regexp {^(7|8|9|10)_} $stage]} { set ::clock_tree_built 1 }
set spef $flow_dir/$stage.spef
if {[info exists ::env(WORST_SPEF)] && $::env(WORST_SPEF) ne ""} { set spef $::env(WORST_SPEF) }
if {[file exists $spef]} {
    load_timed_stage $stage $spef
    set wires "extracted parasitics ($spef)"
} else {
    load_timed_stage $stage ""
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
set rows {}
set groups {}
foreach path [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 [expr {$count - 1}]] {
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
    lappend rows [list [get_property $path slack] [get_name [get_property $path startpoint_clock]] $start_name \
        [master_of $start_pin] $end_name [master_of $end_pin] $levels $data $wire $launch [get_property $path required]]
    dict lappend groups "[unit_of $start_name] -> [unit_of $end_name]" [get_property $path slack]
}

# THE TABLES' READING
# The router's timer takes the inputs of a gate that carry one signal as switching together, which
# makes such a gate slower than its tables; sign-off's timer reads each input's table alone. The
# same endpoints are timed again that way (the hook of the make include), and the worst endpoint of
# that reading is named, so that the report can be set beside sign-off's.
if {![llength [info commands ::time_inputs_one_by_one]]} {
    error "the layout hooks give no way to time a gate's inputs one by one"
}
::time_inputs_one_by_one
set tables {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    dict set tables [get_full_name [get_property $end endpoint]] [get_property $end slack]
}
if {![dict size $tables]} { error "no endpoint timed in the tables' reading" }
lassign [lsort -real -stride 2 -index 1 $tables] tables_end tables_worst

set out [open $out_file w]
puts $out "# $count worst setup endpoints at SS, stage $stage, $wires (make worst-paths, scripts/worst_paths.tcl)"
puts $out "# rank slack_ps start_clock start start_master end end_master levels data_ps wire_ps start_ps required_ps tables_ps"
puts $out "# start_ps is the arrival at the start point (clock latency and clock to output); required_ps holds the capture latency"
puts $out "# tables_ps is the endpoint's slack with each input of a gate read from its table alone, as sign-off's timer reads them"
set rank 0
foreach row $rows {
    incr rank
    lassign $row slack clock start_name start_master end_name end_master levels data wire launch required
    if {![dict exists $tables $end_name]} { error "$end_name is not timed in the tables' reading" }
    puts $out [format "%2d %7.1f %s %s %s %s %s %d %.1f %.1f %.1f %.1f %7.1f" $rank $slack $clock $start_name \
        $start_master $end_name $end_master $levels $data $wire $launch $required [dict get $tables $end_name]]
}

# GROUPS BY UNIT
puts $out "# paths by start unit and end unit: count, worst slack in ps"
dict for {pair slacks} $groups {
    puts $out [format "# %-70s %3d %7.1f" $pair [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts $out [format "# worst setup slack in the tables' reading: %.1f ps at %s (%d endpoints)" $tables_worst $tables_end \
    [dict size $tables]]
close $out
puts "worst paths: $rank endpoints written to $out_file"
