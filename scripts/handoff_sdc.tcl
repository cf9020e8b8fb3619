set lib_dir $::env(LIB_DIR)
foreach file [lsort [glob $lib_dir/SS/*.lib]] { read_liberty $file }
foreach master $::env(SRAM_MASTERS) { read_liberty $lib_dir/$master.lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Every message of the reader counts, so an object that the netlist lacks stops the check.
sta::redirect_file_begin $::env(HANDOFF_SDC_LOG)
set failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
sta::redirect_file_end
set channel [open $::env(HANDOFF_SDC_LOG) r]
set messages [lsearch -all -inline -regexp [split [read $channel] \n] {^(Warning|Error)}]
close $channel
if {$failed} { lappend messages "Error: $message" }

# FUNCTIONAL MODE
set failures {}
set clocks {}
foreach clock [all_clocks] { dict set clocks [get_name $clock] [get_property $clock period] }
set scan_enable [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
puts "clocks: [join [lmap {name period} $clocks { format "%s %g ps" $name $period }] {, }], scan_en held at $scan_enable"
dict for {name period} $::env(HANDOFF_CLOCKS) {
    if {![dict exists $clocks $name] || abs([dict get $clocks $name] - $period) > 0.001} {
        lappend failures "clock $name of $period ps is missing or has another period"
    }
}
if {[dict size $clocks] != [dict size $::env(HANDOFF_CLOCKS)]} { lappend failures "clocks are not exactly $::env(HANDOFF_CLOCKS)" }
if {$scan_enable ne "0"} { lappend failures "scan_en is not held at 0, so these are not the functional constraints" }

puts "messages while reading: [llength $messages]"
foreach line [lrange $messages 0 9] { puts "  $line" }
if {[llength $messages]} { lappend failures "the hand-off SDC does not read cleanly against the hand-off netlist" }
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "hand-off SDC: FAIL"
    exit 1
}
puts "hand-off SDC: PASS"
