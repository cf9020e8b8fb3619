set lib_dir $::env(LIB_DIR)
foreach file [lsort [glob $lib_dir/SS/*.lib]] { read_liberty $file }
foreach master $::env(SRAM_MASTERS) { read_liberty $lib_dir/$master.lib }
read_verilog $::env(HANDOFF_NETLIST)

# A cell that no library holds would be linked as an empty box, whose nets then look undriven.
sta::redirect_string_begin
link_design $::env(HANDOFF_DESIGN)
set unknown [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {not found}]
read_spef $::env(HANDOFF_SPEF)

# DRIVEN NETS
# A driver without parasitics passes only if its net has no load, so that no wire was ever drawn.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set idle {}
set open {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
    if {$loads} { lappend open $name } else { lappend idle $name }
}

# LOADED NETS WITHOUT A DRIVER
set undriven {}
set nets 0
foreach net [get_nets *] {
    incr nets
    set drivers [llength [get_pins -quiet -of_objects $net -filter "direction == output"]]
    incr drivers [llength [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {!$drivers && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend undriven [get_full_name $net]
    }
}

puts "nets: $nets, drivers without parasitics: [expr {[llength $idle] + [llength $open]}]"
puts "  [llength $idle] drive no load, so they have no wire (spare cells and unused outputs of adders and SRAMs):"
for {set index 0} {$index < [llength $idle]} {incr index 4} { puts "    [join [lrange $idle $index [expr {$index + 3}]] { }]" }
puts "  [llength $open] drive a load: [join [lrange $open 0 9] { }]"
puts "loaded nets without a driver: [llength $undriven] [join [lrange $undriven 0 9] { }]"
puts "cells of no library: [llength $unknown]"
foreach line [lrange $unknown 0 4] { puts "  $line" }
set failures {}
if {[llength $open]} { lappend failures "[llength $open] loaded nets carry no parasitics" }
if {[llength $undriven]} { lappend failures "[llength $undriven] loaded nets have no driver" }
if {[llength $unknown]} { lappend failures "[llength $unknown] cells of the netlist are in no library" }
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "hand-off parasitics: FAIL"
    exit 1
}
puts "hand-off parasitics: PASS"
