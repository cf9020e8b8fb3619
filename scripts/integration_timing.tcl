set lib_dir $::env(LIB_DIR)
set corner $::env(FIGURES_CORNER)
set netlist $::env(FIGURES_NETLIST)
set spef $::env(FIGURES_SPEF)
set sdc $::env(FIGURES_SDC)
set design $::env(DESIGN)
set sram_masters $::env(SRAM_MASTERS)

proc give_up {message} {
    puts "FAIL $message"
    exit 1
}

foreach path [list $netlist $spef $sdc] {
    if {![file exists $path]} { give_up "$path is missing" }
}
set libraries [lsort [glob -nocomplain $lib_dir/$corner/*.lib]]
if {![llength $libraries]} { give_up "no Liberty files for corner $corner in $lib_dir" }

# VIEWS
foreach file $libraries { read_liberty $file }
foreach master $sram_masters { read_liberty $lib_dir/$master.lib }
read_verilog $netlist
link_design $design
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
puts "corner $corner, constraints $sdc"

# CLOCK ARRIVAL
# Register clock pins only: clock gates sit inside the tree and the SRAM clocks are tuned early on
# purpose. The arrival is taken midway between the early and the late one, which takes the derates out.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach clock [expr {$::env(FIGURES_CLOCKS) ? [all_clocks] : {}}] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || $master in $sram_masters} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        foreach arrival [list $late $early] {
            if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
                give_up "no clock arrival at [get_full_name $pin]"
            }
        }
        lappend arrivals [expr {($late + $early) / 2.0}]
    }
    if {![llength $arrivals]} { give_up "[get_name $clock] reaches no register" }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock %s %d %.2f %.2f %.2f" [get_name $clock] [llength $arrivals] [lindex $arrivals 0] $mean \
        [lindex $arrivals end]]
}

# PORT SLACK
# Ports are grouped by the first word of their name and by direction (desc_ inputs, scan_ outputs).
# Each group gets the slack of its worst setup and hold path, with the clock that launches or captures
# it, and a count of its ports that connect to nothing inside. A dash stands for no path at all.
proc worst {ports direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set best {- -}
    foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
        set clock [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
        if {[lindex $best 0] eq "-" || $slack < [lindex $best 0]} { set best [list [format %.2f $slack] $clock] }
    }
    return $best
}

array set members {}
array set buses {}
array set unread {}
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        if {![regexp {^([A-Za-z0-9]+_)} $name -> word]} { set word $name }
        set key "$word $direction"
        lappend members($key) $port
        set buses($key,[regsub {\[\d+\]$} $name ""]) 1
        if {![info exists unread($key)]} { set unread($key) 0 }
        set net [get_nets -quiet $name]
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} { incr unread($key) }
    }
}

foreach key [lsort [array names members]] {
    lassign $key word direction
    set names [lsort [lmap entry [array names buses "$key,*"] { lindex [split $entry ,] 1 }]]
    lassign [worst $members($key) $direction max] setup setup_clock
    lassign [worst $members($key) $direction min] hold hold_clock
    puts [format "group %s %s %d %d %s %s %s %s %s" $word $direction [llength $members($key)] $unread($key) \
        $setup $setup_clock $hold $hold_clock [join $names ,]]
}
puts "timing figures: done"
