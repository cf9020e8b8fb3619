set kit $::env(KIT_DIR)
set def_file $::env(CLOSING_DEF)
set spef_file $::env(CLOSING_SPEF)
set sdc_file $::env(CLOSING_SDC)
set library_list $::env(CLOSING_LIBS)
set out_dir $::env(CLOSING_RUN)

proc give_up {message} {
    puts "FAIL $message"
    exit 1
}

foreach path [list $def_file $spef_file $sdc_file $library_list] {
    if {![file exists $path]} { give_up "$path is missing" }
}
file mkdir $out_dir

# VIEWS
# The Liberty files are the ones that sign-off read for this mode and corner.
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master $::env(SRAM_MASTERS) { read_lef $kit/lef/$master.lef }

set channel [open $library_list]
set libraries [split [string trim [read $channel]] \n]
close $channel
if {![llength $libraries]} { give_up "$library_list names no library" }
foreach library $libraries { read_liberty $library }
read_def $def_file

# CONSTRAINTS
# The port budgets of the SDC ask for the clock arrival, so the parasitics are read before it.
# The timer then keeps the reduced nets that it built for that query, which the later set_load
# does not reach, so the parasitics are read once more afterwards.
read_spef $spef_file
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file

# WORST PATHS
set_cmd_units -time ns
set figures [open $out_dir/figures.tmp w]
puts $figures "worst_setup_ns [format %.6f [worst_slack -max]]"
puts $figures "worst_hold_ns [format %.6f [worst_slack -min]]"

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 4 > $out_dir/$name.rpt
    report_checks -path_delay $side -from $inputs -group_path_count 5 -format full_clock_expanded -digits 4 \
        > $out_dir/inputs_$name.rpt
    report_checks -path_delay $side -to $outputs -group_path_count 5 -format full_clock_expanded -digits 4 \
        > $out_dir/outputs_$name.rpt
    set worst [lindex [find_timing_paths -path_delay $side -to $outputs -sort_by_slack] 0]
    if {$worst eq ""} { give_up "no $name path ends at an output port" }
    puts $figures "worst_output_${name}_ns [format %.6f [get_property $worst slack]]"
}

# CONTEXT SRAM
# Read data of the context SRAM on its way to the completion path, and the address into it.
set context u_request.u_context_store.u_memory.u_macro
set read_pins [get_pins -quiet $context/rd_out*]
set address_pins [get_pins -quiet $context/addr_in*]
if {![llength $read_pins] || ![llength $address_pins]} { give_up "no read or address pins on $context" }
report_checks -path_delay max -through $read_pins -group_path_count 5 -format full_clock_expanded -digits 4 \
    > $out_dir/context_read.rpt
report_checks -path_delay max -to $address_pins -group_path_count 5 -format full_clock_expanded -digits 4 \
    > $out_dir/context_address.rpt

# The read register takes the data straight from the macro, and the completion logic starts behind it.
set read_register [get_cells -quiet u_request.u_context_store.rd_data*]
if {![llength $read_register]} { give_up "no read data register behind $context" }
report_checks -path_delay max -from $read_register -group_path_count 5 -format full_clock_expanded -digits 4 \
    > $out_dir/context_data.rpt

# FREE-LIST SEARCH
# The search is flattened into unnamed gates. Its result is taken only by the grant tag and the
# available flag of the tag allocator, so every path through it ends at their data pins.
set search_ends {}
foreach cell [get_cells -quiet u_request.u_tag_allocator.*] {
    if {[regexp {^u_request\.u_tag_allocator\.(grant_tag\[\d+\]|available)\$} [get_full_name $cell]]} {
        lappend search_ends {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
}
if {[llength $search_ends] != 9} { give_up "found [llength $search_ends] data pins of the grant tag and flag, not 9" }
set busy 0
foreach start [get_fanin -to $search_ends -startpoints_only -flat] {
    if {[regexp {^u_request\.u_tag_allocator\.busy\[} [get_full_name $start]]} { incr busy }
}
puts $figures "search_busy_startpoints $busy"
report_checks -path_delay max -to $search_ends -group_path_count 5 -format full_clock_expanded -digits 4 \
    > $out_dir/free_search.rpt

# SRAM INPUTS
# The SRAM clocks are tapped ahead of the registers for hold, which the paths into the SRAM inputs
# pay in setup. One line an SRAM, with its worst input.
set sram_inputs [open $out_dir/sram_inputs.txt w]
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 7} { give_up "found [llength $srams] SRAMs, not 7" }
foreach sram $srams {
    set pins {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} { lappend pins $pin }
    }
    set worst [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack] 0]
    if {$worst eq ""} { give_up "no timed path into [get_full_name $sram]" }
    puts $sram_inputs [format "%s %.1f ps at %s" [get_full_name $sram] [expr {[get_property $worst slack] * 1000.0}] \
        [get_full_name [get_property $worst endpoint]]]
}
close $sram_inputs

close $figures
file rename -force $out_dir/figures.tmp $out_dir/figures.txt
puts "closing timing: [file tail $out_dir] done"
