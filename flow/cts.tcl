source [file dirname [info script]]/common.tcl
load_stage 6_scan_stitch both

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

# ELECTRICAL REPAIR
# Placement left slew and load to the tree stage. The scan_en tree is dont_touch and keeps its shape.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the seven SRAMs on a macro tree of their own, clocked well before the
# flops around them. Their clock pins are taken off before the tree and joined to the nearest leaf of
# the register tree after it, so that they see the flops' latency.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# CLOCK GATES IN LVT
# The tree is built of LVT buffers and balanced at the slow corner. The RTL's clock gates come
# from synthesis in RVT, which speeds up more than LVT at the fast corner, so they are swapped to
# their LVT twins and the whole clock path has one threshold voltage.
set lvt_gates 0
set wide_gates 0
set wide_gate [dict get $outline wide_gate]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(ICG\w+_ASAP7_75t)_R$} [$master getName] -> stem]} continue
    set twin ${stem}_L
    # In the compact layout a core_clk gate of many registers drives its leaves with one buffer level
    # less when it is wider, which takes about 30 ps off the tree at SS.
    if {$wide_gate ne "" && [[$inst findITerm CLK] getNet] ne "NULL"
        && [[[$inst findITerm CLK] getNet] getName] eq "core_clk"
        && [[[$inst findITerm GCLK] getNet] getITermCount] - 1 >= [dict get $outline wide_gate_registers]} {
        set twin $wide_gate
        incr wide_gates
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr lvt_gates
}
puts "clock gates in LVT: $lvt_gates, $wide_gates of them as $wide_gate"
if {$wide_gates} { detailed_placement }

# TREES
# Clock wires are estimated as M5, where the trunks run, and the tree is built of LVT buffers, which
# keep the insertion delay and with it the 5% derate on unshared clock paths small.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew [dict get $outline tree_max_skew] -apply_ndr root_only

# Once they are sinks of the tree, the spare flops are kept from repair like the other spares.
set_dont_touch [get_cells spare_*_flop_*]

# PORT BUDGETS FROM THE TREE
# The budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own at its clock pin, since the pin has the load of about fifty
# flops. The buffer is fed from a net on the way from the root to the nearest leaf buffer. The SRAM
# inputs ask 50 ps of hold, and the flops that launch into them sit on gated branches that can be
# 25 ps earlier than the mean arrival, so the net is chosen by the hold slack at the SRAM's own
# inputs at the fast corner: the latest net that leaves at least 25 ps there before any repair.
# Choosing by the mean arrival instead clocked the SQ banks 15 ps after their staging flops, and
# left them 2 ps of hold at sign-off.
proc tree_leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            set drives_flops 0
            foreach load [$output getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set drives_flops 1 }
            }
            if {$drives_flops} { lappend leaves $inst } else { lappend pending $output }
        }
    }
    return $leaves
}
# Nets from the leaf buffer's input up to the root, through the tree's buffers.
proc nets_above {buffer root} {
    set nets {}
    set net [[$buffer findITerm A] getNet]
    while {1} {
        lappend nets $net
        if {$net eq $root} break
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $nets
}
proc fast_arrival {pin} {
    with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
    expr {($early + $late) / 2}
}
proc worst_slack {pins delay scene} {
    set worst ""
    foreach path [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no timed path into [llength $pins] SRAM inputs" }
    return $worst
}

set hold_goal 25.0
set units [$block getDbUnitsPerMicron]
set index 0
dict for {inst root} $sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf [tree_leaf_buffers $root] {
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register tree leaf below [$root getName] for [$inst getName]" }

    set taps [nets_above $best $root]
    $pin connect [lindex $taps 0]
    set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name sram_clock_$index -net_name sram_clock_$index]
    set input [$buffer findITerm A]
    set sram_pin [get_pins [$inst getName]/clk]
    set sram_inputs {}
    foreach data_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $data_pin lib_pin_name] ne "clk"} { lappend sram_inputs $data_pin }
    }
    set chosen ""
    foreach tap $taps {
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
        set hold [worst_slack $sram_inputs min fast]
        if {$chosen eq "" || $hold > $chosen_hold} {
            set chosen $tap
            set chosen_hold $hold
        }
        if {$hold >= $hold_goal} break
    }
    $input disconnect
    $input connect $chosen
    estimate_parasitics -placement
    puts [format "sram clock: %s fed from %s, %.1f ps at the fast corner, input hold %.1f ps, input setup %.1f ps" \
        [$inst getName] [$chosen getName] [fast_arrival $sram_pin] $chosen_hold [worst_slack $sram_inputs max slow]]
    incr index
}
detailed_placement

# The budgets are read again with the SRAMs on the tree.
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew -setup > $flow_dir/7_skew.rpt
report_clock_skew -hold >> $flow_dir/7_skew.rpt
write_summary 7_tree

# TIMING REPAIR
# The fakeram inputs ask about 50 ps of hold at every corner. The kit's delay cells (HB, barred
# with the other fractional drives) pay that with fewer cells than plain buffers, so hold repair
# may use them. The margin of 4 ps is kept against extraction, and only ends below it are repaired:
# padding every end that met it narrowly cost thousands of buffers on short scan paths.
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 4 -setup_margin 0 {*}$::hold_repair_options
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
check_endpoints
check_supplies
report_cts -out_file $flow_dir/7_cts.rpt
report_design_area
foreach clock {core_clk pcie_clk} {
    report_checks -path_group $clock -group_path_count 3 -fields {fanout} -digits 1 > $flow_dir/7_timing_$clock.rpt
    report_checks -path_group $clock -path_delay min -group_path_count 3 -digits 1 >> $flow_dir/7_timing_$clock.rpt
}
write_summary 7_cts

save_stage 7_cts
