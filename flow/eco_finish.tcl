source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1

# FINAL DATABASE
# The edited database takes the wiring of the routed nets from the spliced DEF, which is the final
# layout. A database read from the DEF alone would hold the supply pins first and so change the
# abstract, and an incremental read of the DEF takes no wiring. Writing it back must give the DEF.
read_corner_views
read_db $flow_dir/10_eco_edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set channel [open $flow_dir/10_eco_nets.txt r]
set nets [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel

set channel [open $flow_dir/10_eco.def r]
set text [read $channel]
close $channel
set text [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set entries {}
foreach entry [lrange [split [string map [list "\n    - " \x01] $text] \x01] 1 end] {
    dict set entries [string map {\\ {}} [lindex [split $entry] 0]] $entry
}
set encoder [odb::dbWireEncoder]
foreach name $nets {
    set net [$block findNet $name]
    if {![dict exists $entries $name]} { error "eco: $name is not in the spliced DEF" }
    set entry [dict get $entries $name]
    set start [string first "+ ROUTED " $entry]
    if {$start < 0} continue
    set words [regexp -all -inline {\S+} [string range $entry $start end]]
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set index 0
    while {$index < [llength $words]} {
        set word [lindex $words $index]
        if {$word in {+ NEW ROUTED}} {
            incr index
            if {$word ne "+"} {
                $encoder newPath [$tech findLayer [lindex $words $index]] ROUTED
                incr index
                set x {}
            }
        } elseif {$word eq "("} {
            set close [lsearch -start $index $words )]
            lassign [lrange $words [expr {$index + 1}] [expr {$close - 1}]] new_x new_y extension
            if {$new_x ne "*"} { set x $new_x }
            if {$new_y ne "*"} { set y $new_y }
            if {$extension eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $extension }
            set index [expr {$close + 1}]
        } elseif {$word eq "RECT"} {
            $encoder addRect {*}[lrange $words [expr {$index + 2}] [expr {$index + 5}]]
            incr index 7
        } elseif {$word in {USE SIGNAL ;}} {
            incr index
        } else {
            set via [$tech findVia $word]
            if {$via eq "NULL"} { error "eco: $name has the unknown word $word in its wiring" }
            $encoder addTechVia $via
            incr index
        }
    }
    $encoder end
}
read_constraints $::env(SDC)
set_wire_values
write_db $flow_dir/10_eco.odb.tmp
write_def $flow_dir/10_eco_written.def
if {[exec sha256sum < $flow_dir/10_eco.def] ne [exec sha256sum < $flow_dir/10_eco_written.def]} {
    error "eco: the database does not write back the spliced DEF"
}
file delete $flow_dir/10_eco_written.def
file rename -force $flow_dir/10_eco.odb.tmp $flow_dir/10_eco.odb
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
