set kit $::env(KIT_DIR)
set lib_dir $::env(LIB_DIR)
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set skew_percent $::env(CLOCK_SKEW_PERCENT)
set sram_lead_percent $::env(CLOCK_SRAM_LEAD_PERCENT)
set insertion_limit_ps $::env(CLOCK_INSERTION_PS)
set fanout_limit $::env(CLOCK_FANOUT)

proc give_up {message} {
    puts "FAIL $message"
    puts "clock tree check ($::corner): FAIL"
    exit 1
}

foreach path [list $def_file $::env(SDC)] {
    if {![file exists $path]} { give_up "$path is missing" }
}
if {$spef_file ne "" && ![file exists $spef_file]} { give_up "$spef_file is missing" }
set libraries [lsort [glob -nocomplain $lib_dir/$corner/*.lib]]
if {![llength $libraries]} { give_up "no Liberty files for corner $corner in $lib_dir" }

# VIEWS
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
set sram_masters $::env(SRAM_MASTERS)
foreach master $sram_masters { read_lef $kit/lef/$master.lef }
foreach file $libraries { read_liberty $file }
foreach master $sram_masters { read_liberty $lib_dir/$master.lib }
read_def $def_file
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The extracted parasitics of the routed design when given, else the placement estimate.
if {$spef_file ne ""} {
    read_spef $spef_file
    set source "parasitics from $spef_file"
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate of the wires"
}
puts "corner $corner, $source"

# SINKS
# Register clock pins, without the clock gates, which sit inside the tree. The SRAM clocks are
# taken early on purpose, for hold at their inputs, so they are judged apart from the skew.
set failures 0
set clocked 0
foreach clock {core_clk pcie_clk} {
    set period [get_property [get_clocks $clock] period]
    set sinks {}
    set srams {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} continue
        if {$master in $sram_masters} {
            lappend srams $pin
        } else {
            lappend sinks $pin
        }
    }
    incr clocked [llength [all_registers -clock $clock]]
    if {![llength $sinks]} {
        puts "FAIL $clock reaches no register"
        incr failures
        continue
    }

    set earliest ""
    set latest ""
    set sum 0.0
    array unset loads
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
        if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![info exists loads($net)]} { set loads($net) 0 }
        incr loads($net)
    }
    set mean [expr {$sum / [llength $sinks]}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set widest 0
    foreach net [array names loads] {
        if {$loads($net) > $widest} {
            set widest $loads($net)
            set widest_net $net
        }
    }

    # FIGURES
    puts [format "%s: %d sinks, %d leaf nets, at most %d sinks a net (%s)" $clock [llength $sinks] \
        [array size loads] $widest $widest_net]
    puts [format "%s: insertion delay %.1f to %.1f ps, mean %.1f ps" $clock [lindex $earliest 0] [lindex $latest 0] $mean]
    puts [format "%s: skew %.1f ps, earliest %s, latest %s" $clock $skew [lindex $earliest 1] [lindex $latest 1]]
    puts [format "FIGURE %s_%s_insertion_max_ps %.1f" $clock $corner [lindex $latest 0]]
    puts [format "FIGURE %s_%s_insertion_mean_ps %.1f" $clock $corner $mean]
    puts [format "FIGURE %s_%s_skew_ps %.1f" $clock $corner $skew]

    # LIMITS
    # A leaf net with hundreds of sinks means that no tree was built.
    if {$widest > $fanout_limit} {
        puts "FAIL $clock: net $widest_net drives $widest sinks, more than $fanout_limit, so there is no tree"
        incr failures
    }
    set skew_limit [expr {$period * $skew_percent / 100.0}]
    if {$skew > $skew_limit} {
        puts [format "FAIL %s: skew %.1f ps is over %.1f ps (%s%% of the period)" $clock $skew $skew_limit $skew_percent]
        incr failures
    }
    if {[lindex $latest 0] > $insertion_limit_ps} {
        puts [format "FAIL %s: insertion delay %.1f ps is over %s ps" $clock [lindex $latest 0] $insertion_limit_ps]
        incr failures
    }

    # SRAM CLOCKS
    # Each must come no later than the registers' mean, and lead it by no more than the bound.
    set lead_limit [expr {$period * $sram_lead_percent / 100.0}]
    foreach pin $srams {
        set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
        puts [format "%s: SRAM clock %s, %.1f ps before the register mean" $clock [get_full_name $pin] $lead]
        if {$lead < 0.0 || $lead > $lead_limit} {
            puts [format "FAIL %s: SRAM clock %s leads the register mean by %.1f ps, outside 0 to %.1f ps (%s%% of the period)" \
                $clock [get_full_name $pin] $lead $lead_limit $sram_lead_percent]
            incr failures
        }
    }
}

set registers [llength [all_registers]]
if {$clocked != $registers} {
    puts "FAIL [expr {$registers - $clocked}] of $registers registers and macros are reached by neither clock"
    incr failures
}

if {$failures} {
    puts "clock tree check ($corner): FAIL"
    exit 1
}
puts "clock tree check ($corner): PASS"
