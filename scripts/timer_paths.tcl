# Paths of chosen endpoints, as one timer reads them over sign-off's extraction: the worst path to
# an endpoint, the worst path to it through a chosen pin, and the worst path to an output port.
# TIMER_PATHS_READER is "router" for the router's timer, which reads them twice, first in its own
# way and then with the inputs of a gate that carry one signal read one by one from their tables,
# or "openroad" for OpenROAD, the timer that sign-off runs, which reads the stage's DEF.
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/timed_stage.tcl
set stage $::env(TIMER_PATHS_STAGE)
set reader $::env(TIMER_PATHS_READER)
set ::clock_tree_built 1
if {$reader eq "router"} {
    load_timed_stage $stage $::env(TIMER_PATHS_SPEF)
    set readings {own tables}
} elseif {$reader eq "openroad"} {
    load_timed_stage $stage $::env(TIMER_PATHS_SPEF) def
    set readings {tables}
} else {
    error "TIMER_PATHS_READER is router or openroad, not $reader"
}

proc found {kind name} {
    set object [get_$kind -quiet $name]
    if {![llength $object]} { error "no $kind $name in the stage" }
    return $object
}
set end [found pins $::env(TIMER_PATHS_TO)]
set through [lmap name $::env(TIMER_PATHS_THROUGH) { found pins $name }]
set port [found ports $::env(TIMER_PATHS_PORT)]

proc show {title args} {
    puts "=== $title"
    report_checks {*}$args -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 2
}
foreach reading $readings {
    if {$reading eq "tables" && $reader eq "router"} { ::time_inputs_one_by_one }
    puts "##### $reader timer, $reading reading, stage $stage, parasitics $::env(TIMER_PATHS_SPEF)"
    show "worst path to $::env(TIMER_PATHS_TO)" -to $end
    foreach pin $through name $::env(TIMER_PATHS_THROUGH) {
        show "worst path to $::env(TIMER_PATHS_TO) through $name" -through $pin -to $end
    }
    show "worst path to output $::env(TIMER_PATHS_PORT)" -to $port
}
