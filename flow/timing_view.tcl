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

set view $handoff_dir/${design}_[string tolower $corner].lib
write_timing_model -library_name ${design}_[string tolower $corner] $view

# The writer's own first line names it and its build, so it is replaced by ours, which make views keeps.
set channel [open $view r]
set text [read $channel]
close $channel
regsub {^/\*[^\n]*\*/\n} $text {} text
set channel [open $view w]
puts -nonewline $channel "/* $design $corner timing model, written by make handoff (flow/timing_view.tcl) and copied by make views */\n$text"
close $channel
