set design vblk_xlat
set kit $::env(KIT_DIR)
set lib_dir $::env(LIB_DIR)
set flow_dir $::env(FLOW_DIR)
# The make file names the configuration's SRAM masters.
set sram_masters $::env(SRAM_MASTERS)
source [file dirname [info script]]/outlines.tcl

# Options that only the installed router takes come from its own hook file, if the make include names one.
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }

# LIBRARIES
proc read_layouts {} {
    global kit sram_masters
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    foreach master $sram_masters { read_lef $kit/lef/$master.lef }
}

proc read_views {} {
    global lib_dir sram_masters
    read_layouts
    foreach file [lsort [glob $lib_dir/SS/*.lib]] { read_liberty $file }
    foreach master $sram_masters { read_liberty $lib_dir/$master.lib }
}

# From the clock tree on, the slow and the fast corner are timed together. The SRAM views are
# typical only and stand in at both.
set corner_folders {slow SS fast FF}
proc read_corner_views {} {
    global lib_dir sram_masters corner_folders
    define_corners {*}[dict keys $corner_folders]
    read_layouts
    dict for {corner folder} $corner_folders {
        foreach file [lsort [glob $lib_dir/$folder/*.lib]] { read_liberty -corner $corner $file }
        foreach master $sram_masters { read_liberty -corner $corner $lib_dir/$master.lib }
    }
}

# CONSTRAINTS
# Every query of the SDC must match something, so a renamed port or cell stops the flow.
proc read_constraints {sdc} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} { error $message }
}

proc set_wire_values {} {
    global kit
    source $kit/setRC.tcl
    # The kit gives M8 and M9 no resistance; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# STAGES
proc load_stage {name {corners slow}} {
    global flow_dir
    if {$corners eq "slow"} { read_views } else { read_corner_views }
    read_db $flow_dir/$name.odb
    read_constraints $::env(SDC)
    set_wire_values
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb.tmp
    write_def $flow_dir/$name.def
    file rename -force $flow_dir/$name.odb.tmp $flow_dir/$name.odb
}

# CHECKS
# An endpoint that only an exception bounds (the scan inputs in func mode) counts as constrained,
# as at sign-off, though the timer's own check lists it.
proc check_endpoints {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
    set open {}
    foreach line [split $text \n] {
        # An input that the logic does not read has no net and nothing to time.
        if {[regexp {^\s+(\S+)$} $line -> name] && [set bterm [[ord::get_db_block] findBTerm $name]] ne "NULL"
            && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [[$bterm getNet] getITermCount] == 0)} {
            continue
        }
        if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
            if {[regexp {\S} $line] && ![regexp {unconstrained endpoints} $line]} { lappend open $line }
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
        with_output_to_variable paths { report_checks -to $pin -format end }
        if {![llength $pin] || ![regexp {\((MET|VIOLATED)\)} $paths]} { lappend open $name }
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 19] \n]
        error "[llength $open] unconstrained endpoints or unclocked registers"
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins are not connected" }
}

# A netlist reader refuses a cell that has the name of a net.
proc check_names {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach inst [$block getInsts] {
        if {[$block findNet [$inst getName]] ne "NULL"} { lappend clashes [$inst getName] }
    }
    if {[llength $clashes]} { error "[llength $clashes] cells have the name of a net: [lrange $clashes 0 9]" }
}

proc check_macros {} {
    global sram_masters
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] ni $sram_masters} { error "unknown macro $name" }
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        set orient [$inst getOrient]
        if {$orient ni {R0 MY MX R180}} { error "macro $name has orientation $orient" }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    set expected [expr {3 + [lindex [dict get $::outline pool] 1]}]
    if {[llength $macros] != $expected} { error "expected $expected macros, found [llength $macros]" }
}

# REPORTS
# Standard cells apart from fill, taps and decaps, which the size target leaves out.
proc count_instances {} {
    set count 0
    set macros 0
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr physical
        } else {
            incr count
        }
    }
    list $count $macros $physical
}

proc slack_sums {clock corner delay} {
    set worst [get_property [lindex [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
        -group_path_count 1] 0] slack]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    list $worst $total $failing
}

# One line a clock and corner, then the counts, in ps and um2.
proc write_summary {stage} {
    global flow_dir corner_folders
    set summary [open $flow_dir/${stage}_summary.txt w]
    foreach corner [dict keys $corner_folders] {
        foreach clock {core_clk pcie_clk} {
            lassign [slack_sums $clock $corner max] setup_worst setup_total setup_failing
            lassign [slack_sums $clock $corner min] hold_worst hold_total hold_failing
            puts $summary [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f setup_failing %d hold_wns_ps %.1f hold_tns_ps %.1f hold_failing %d" \
                $clock $corner $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
        }
    }
    lassign [count_instances] count macros physical
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^FILLER} [$master getName]]} continue
        set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    puts $summary "instances $count macros $macros fill_tap_decap $physical"
    puts $summary [format "cell_area_um2 %.1f macro_area_um2 %.1f utilization %.3f" $cell_area $macro_area \
        [expr {($cell_area + $macro_area) / $core_area}]]
    close $summary
}
