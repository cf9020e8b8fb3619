set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set lib_dir $::env(LIB_DIR)

# BLOCK OR MODEL
# The block is its routed netlist with the hand-off parasitics and the corner's libraries. The model
# is the corner's view, instantiated once in a wrapper whose ports carry the block's port names.
if {$side eq "block"} {
    foreach file [lsort [glob $lib_dir/$corner/*.lib]] { read_liberty $file }
    foreach master $::env(SRAM_MASTERS) { read_liberty $lib_dir/$master.lib }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_DESIGN)
} else {
    read_liberty $::env(HANDOFF_VIEW)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design $::env(HANDOFF_WRAPPER_TOP)
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if {$side eq "block"} { read_spef $::env(HANDOFF_SPEF) }
report_checks -path_delay min_max -group_path_count 1 > /dev/null

# PORT FIGURES
# Each figure is a time at the port from the clock's edge at its source, so the block, whose input
# budgets are taken from the mean clock arrival, and the model, whose clock has no latency outside
# it, give the same figure for the same timing. In ps:
#   input   latest arrival that meets setup, earliest arrival that meets hold
#   output  latest and earliest arrival
proc arrival {vertex min_max} {
    set path [sta::vertex_worst_arrival_path $vertex $min_max]
    if {$path eq "NULL"} { return "" }
    expr {[$path arrival] * 1e12}
}

proc finite {value} { expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e6} }

proc figure {value} { expr {[finite $value] ? [format %.2f $value] : "-"} }

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set table [open $::env(HANDOFF_TABLE) w]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    set vertex [lindex [[sta::get_port_pin $object] vertices] 0]
    if {$port in $clock_ports} {
        puts $table "$port clock - - - -"
        continue
    }
    if {$direction eq "input"} {
        # An input that drives nothing or is held by case analysis has no timing, whatever the
        # timer reports at its pin.
        set loads [$vertex out_edge_iterator]
        set read [$loads has_next]
        $loads finish
        if {!$read} {
            puts $table "$port unread - - - -"
            continue
        }
        if {[sta::pin_case_logic_value [sta::get_port_pin $object]] in {0 1}} {
            puts $table "$port constant - - - -"
            continue
        }
        set setup [get_property $object slack_max]
        set hold [get_property $object slack_min]
        set late [arrival $vertex max]
        set early [arrival $vertex min]
        set kind input
        # An input with no clock of its own is bounded only by set_max_delay.
        if {[finite $setup]} {
            set ends [find_timing_paths -from $object -path_delay max -group_path_count 1]
            if {[llength $ends] && [get_property [lindex $ends 0] startpoint_clock] in {"" NULL}} { set kind unclocked }
        }
        set latest [expr {[finite $setup] && [finite $late] ? $late + $setup : ""}]
        set earliest [expr {[finite $hold] && [finite $early] ? $early - $hold : ""}]
        puts $table "$port $kind [figure $latest] [figure $earliest] - -"
    } else {
        puts $table "$port output - - [figure [arrival $vertex max]] [figure [arrival $vertex min]]"
    }
}
close $table
puts "wrote [llength [get_ports *]] ports of the $side at $corner"
