source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1

# FINAL DATABASE
# Read from the spliced DEF, which is the final layout. Writing it back must give the same file.
read_corner_views
read_def $flow_dir/10_eco.def
read_constraints $::env(SDC)
set_wire_values
write_db $flow_dir/10_eco.odb.tmp
write_def $flow_dir/10_eco_written.def
if {[exec sha256sum < $flow_dir/10_eco.def] ne [exec sha256sum < $flow_dir/10_eco_written.def]} {
    error "eco: the database does not write back the spliced DEF"
}
file delete $flow_dir/10_eco_written.def
file rename -force $flow_dir/10_eco.odb.tmp $flow_dir/10_eco.odb
set block [ord::get_db_block]
check_supplies
check_names

# EXTRACTED TIMING
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $flow_dir/10_eco.spef
foreach corner [dict keys $corner_folders] { read_spef -corner $corner $flow_dir/10_eco.spef }
check_endpoints
report_clock_skew -setup > $flow_dir/10_eco_skew.rpt
report_clock_skew -hold >> $flow_dir/10_eco_skew.rpt
foreach clock {core_clk pcie_clk} {
    report_checks -path_group $clock -group_path_count 3 -fields {fanout} -digits 1 > $flow_dir/10_timing_$clock.rpt
    report_checks -path_group $clock -path_delay min -group_path_count 3 -digits 1 >> $flow_dir/10_timing_$clock.rpt
}

# PATHS THROUGH THE CHANGE
# Every path through a driver of a routed net, setup at the slow corner and hold at the fast one.
set channel [open $flow_dir/10_eco_nets.txt r]
set nets [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set drivers {}
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
}
set report [open $flow_dir/10_eco_paths.rpt w]
foreach pin $drivers {
    set name [get_full_name $pin]
    with_output_to_variable setup { report_checks -through $pin -corner slow -format end }
    with_output_to_variable hold { report_checks -through $pin -corner fast -path_delay min -format end }
    puts $report "through $name"
    puts $report $setup
    puts $report $hold
}
close $report
report_checks -through $drivers -corner slow -group_path_count 5 -digits 1 > $flow_dir/10_eco_worst.rpt
report_checks -through $drivers -corner fast -path_delay min -group_path_count 5 -digits 1 >> $flow_dir/10_eco_worst.rpt

# WIRE OF THE ROUTED NETS
set report [open $flow_dir/10_eco_wire.txt w]
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    puts $report [format "%s %.2f" $name [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]]
}
close $report
write_summary 10_eco
