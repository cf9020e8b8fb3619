source [file dirname [info script]]/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)

# One corner a run: with several loaded, every view got the slow corner's clock-to-output.
read_layouts
foreach file [lsort [glob $lib_dir/$corner/*.lib]] { read_liberty $file }
foreach master $sram_masters { read_liberty $lib_dir/$master.lib }
read_db $flow_dir/$::env(FINAL_STAGE).odb
set ::clock_tree_built 1
read_constraints $handoff_dir/views.sdc
read_spef $handoff_dir/$design.spef

# The router's timer takes the inputs of a gate that carry one signal as switching together unless
# the hook turns that off. The chip's timer reads each input's table alone, and with the inputs
# together the hold check of prp_arvalid at SS came out 12.8 ps above the block's own.
if {[llength [info commands ::time_inputs_one_by_one]]} { ::time_inputs_one_by_one }

set view $handoff_dir/${design}_[string tolower $corner].lib
write_timing_model -library_name ${design}_[string tolower $corner] $view

# The writer's own first line names it and its build, so it is replaced by ours, which make views keeps.
set channel [open $view r]
set text [read $channel]
close $channel
regsub {^/\*[^\n]*\*/\n} $text {} text

# SETUP GUARD BAND
# At SS the writer put the check of a falling prp_arvalid 3.5 ps below the timer's own (the path runs
# through three full adders), where every other port agrees within 1 ps. Every setup table of the
# views is therefore raised by 4 ps, which costs the chip 4 ps at each input and hides no miss.
set setup_guard_band 4.0
proc raise_numbers {line amount} {
    set result ""
    set start 0
    foreach range [regexp -all -indices -inline -- {-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?} $line] {
        lassign $range first last
        append result [string range $line $start [expr {$first - 1}]]
        append result [format %.2f [expr {[string range $line $first $last] + $amount}]]
        set start [expr {$last + 1}]
    }
    append result [string range $line $start end]
}
set lines {}
set in_setup 0
set raised 0
foreach line [split $text \n] {
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} { set in_setup 0 }
    if {[regexp {^\s*timing_type\s*:\s*setup_(rising|falling)\s*;} $line]} {
        set in_setup 1
        incr raised
    }
    if {$in_setup && [regexp {^\s*(values\s*\(|")} $line]} { set line [raise_numbers $line $setup_guard_band] }
    lappend lines $line
}
if {!$raised} { error "no setup arc in $view" }
puts "timing view: $raised setup arcs raised by $setup_guard_band ps"

set channel [open $view w]
puts -nonewline $channel "/* $design $corner timing model, written by make handoff (flow/timing_view.tcl) and copied by make views */\n[join $lines \n]"
close $channel
