source [file dirname [info script]]/../flow/common.tcl
set stage $::env(MACRO_PATHS_STAGE)
set out_file $::env(MACRO_PATHS_OUT)

# STAGE
# Read in sign-off's order (scripts/timed_stage.tcl), so that the port delays refer to the same
# register as there.
source [file dirname [info script]]/timed_stage.tcl
set ::clock_tree_built 1
load_timed_stage $stage $::env(MACRO_PATHS_SPEF)

proc path_line {path} {
    set points [get_property $path points]
    format "%+8.1f  %-72s %-72s" [get_property $path slack] [get_full_name [get_property [lindex $points 0] pin]] \
        [get_full_name [get_property [lindex $points end] pin]]
}

# PATHS AT EACH SRAM
# The worst setup path into the macro's inputs and the worst out of its read data, one line each.
set out [open $out_file w]
puts $out "# worst setup paths at SS into and out of each SRAM, stage $stage, parasitics $::env(MACRO_PATHS_SPEF) (scripts/macro_paths.tcl)"
puts $out "# direction macro slack_ps start end"
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {![llength $srams]} { error "no SRAM in the netlist" }
foreach inst [lsort [lmap sram $srams { get_full_name $sram }]] {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk"} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set into [lindex [find_timing_paths -to $inputs -path_delay max -sort_by_slack] 0]
    set from [lindex [find_timing_paths -through $outputs -path_delay max -sort_by_slack] 0]
    if {$into eq "" || $from eq ""} { error "no timed path at $inst" }
    puts $out "into  $inst [path_line $into]"
    puts $out "from  $inst [path_line $from]"
}
close $out
