set kit $::env(KIT_DIR)
set flow_dir $::env(FLOW_DIR)
set def_file $flow_dir/6_scan_stitch.def
if {[info exists ::env(CHECK_DEF)]} { set def_file $::env(CHECK_DEF) }
source [file dirname [info script]]/../flow/netlist_queries.tcl
source [file dirname [info script]]/../flow/outlines.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master $::env(SRAM_MASTERS) { read_lef $kit/lef/$master.lef }
read_def $def_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}
proc pass {message} { puts "ok   $message" }

set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set core_south [um [$core yMin]]
set core_north [um [$core yMax]]
set core_width [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]

# OUTLINE AND UTILIZATION
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 1.5) > 0.01} { fail [format "core is %.1f x %.1f um, not 3:2" $core_width $core_height] } else {
    pass [format "core %.1f x %.1f um, 3:2" $core_width $core_height]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
# The outline is set at 52% (compact 70%) for the scan netlist; placement buffers may add a few points.
lassign [dict get $outline utilization] low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% outside %.0f to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
}

# MACROS
# Expected place of each memory: edge, orientation in pin order west to east.
set strip_west [expr {$core_east - [dict get $outline strip_width]}]
proc macros_of {master unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "${unit}*" [$inst getName]]} { lappend found $inst }
    }
    lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $found
}
proc check_row {name insts orients edge} {
    global core_north core_south strip_west
    if {[llength $insts] != [llength $orients]} {
        fail "$name: [llength $insts] macros, expected [llength $orients]"
        return
    }
    foreach inst $insts orient $orients {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} { fail "$name: [$inst getName] orientation [$inst getOrient], expected $orient" }
        if {![string match {[FL]*} [$inst getPlacementStatus]]} { fail "$name: [$inst getName] is not fixed" }
        set gap [expr {$edge eq "north" ? $core_north - [um [$box yMax]] : [um [$box yMin]] - $core_south}]
        if {$gap > 0.1 || $gap < 0} { fail "$name: [$inst getName] is [format %.2f $gap] um off the $edge edge" }
        if {[um [$box xMax]] > $strip_west + 0.01} { fail "$name: [$inst getName] reaches into the east strip" }
    }
    pass "$name: [llength $insts] macros on the $edge edge, [join $orients { }]"
}
set context [macros_of fakeram_256x128 u_request]
set sq [macros_of fakeram7_64x256 u_sq_buffer]
lassign [dict get $outline pool] pool_master pool_count pool_orients
set prp [macros_of $pool_master u_prp_pool]
check_row "context SRAM" $context {R0} north
check_row "SQ buffer" $sq [list MY [dict get $outline sq_east_orient]] north
check_row "PRP pool" $prp $pool_orients south
if {[llength $macros] != 3 + $pool_count} { fail "[llength $macros] macros in the layout, expected [expr {3 + $pool_count}]" }

# West-to-east band between the macro rows: the narrowest gap between a PRP macro and an SQ bank
# above it.
set band $core_height
foreach south $prp {
    set south_box [$south getBBox]
    foreach north $sq {
        set north_box [$north getBBox]
        if {[$south_box xMax] <= [$north_box xMin] || [$north_box xMax] <= [$south_box xMin]} continue
        set band [expr {min($band, [um [$north_box yMin]] - [um [$south_box yMax]])}]
    }
}
if {$band < [dict get $outline band_min]} { fail [format "band between the macro rows is %.1f um" $band] } else { pass [format "band between the macro rows %.1f um" $band] }
if {[llength $context] == 1} {
    set box [[lindex $context 0] getBBox]
    set middle [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - $core_west}]
    if {$middle < $core_width / 4 || $middle > 3 * $core_width / 4} { fail [format "context SRAM centre %.1f um from the west edge" $middle] }
    foreach inst $prp {
        if {[um [[$inst getBBox] xMin]] < [um [$box xMax]] - 0.01} { fail "context SRAM stands over the PRP row" }
    }
    set gap [expr {min([um [[[lindex $prp 0] getBBox] xMin]], [um [[[lindex $sq 0] getBBox] xMin]]) - [um [$box xMax]]}]
    if {$gap < [dict get $outline context_gap] - 0.01} {
        fail [format "corridor between the context SRAM and the macro rows is %.1f um" $gap]
    } elseif {[dict get $outline context_gap] > 0} {
        pass [format "corridor between the context SRAM and the macro rows %.1f um" $gap]
    }
}

# KEEP-OUTS
# No cell stands within 2 um of a macro.
set halo [expr {round(1.99 * $units)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo
            && [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            incr intruders
        }
    }
}
if {$intruders} { fail "$intruders cells inside a macro halo" } else { pass "no cell inside a macro halo" }

# PINS
set sides {desc_* west noc_* west sqe_* east prp_* east cqe_* east scan_* south core_clk north pcie_clk north core_rst_n north pcie_rst_n north}
array set span {}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern edge} $sides { if {$side eq "" && [string match $pattern $name]} { set side $edge } }
    if {$side eq ""} { fail "port $name has no side"; continue }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { fail "port $name has no pin"; continue }
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set die [$block getDieArea]
    switch $side {
        west  { set ok [expr {[$box xMin] == [$die xMin] && $layer in {M4 M6}}]; set along [um [$box yMin]] }
        east  { set ok [expr {[$box xMax] == [$die xMax] && $layer in {M4 M6}}]; set along [um [$box yMin]] }
        north { set ok [expr {[$box yMax] == [$die yMax] && $layer eq "M5"}]; set along [um [$box xMin]] }
        south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}]; set along [um [$box xMin]] }
    }
    if {!$ok} {
        incr misplaced
        if {$misplaced <= 5} { puts "     $name on $layer is not on the $side edge" }
    }
    lappend span($side) $along
}
if {$misplaced} { fail "$misplaced pins off their edge or layer" } else { pass "every pin on its edge and layer" }
foreach side {west east} {
    set low [tcl::mathfunc::min {*}$span($side)]
    set high [tcl::mathfunc::max {*}$span($side)]
    if {$high - $low < 0.9 * $core_height} { fail [format "%s pins span %.1f of %.1f um" $side [expr {$high - $low}] $core_height] } else {
        pass [format "%s edge: %d pins over %.1f um" $side [llength $span($side)] [expr {$high - $low}]]
    }
}

# ROUTING LAYERS
set place_script [file join [file dirname [info script]] .. flow place.tcl]
set channel [open $place_script r]
set text [read $channel]
close $channel
if {![regexp {set_routing_layers -signal M(\d)-M(\d)} $text -> low high] || $high > 7} {
    fail "the flow does not keep signals to M7 or below"
} else { pass "signals on M$low to M$high" }

# M7 RESERVATION
# A third of the M7 tracks lies under blockages that run the full die height, and no supply strap
# stands on them.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    lappend blocked [list [$box xMin] [$box xMax]]
}
set grid [$block findTrackGrid [$tech findLayer M7]]
set tracks [$grid getGridX]
set free 0
set reserved 0
foreach x $tracks {
    set inside 0
    foreach range $blocked { if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} { set inside 1 } }
    if {$inside} { incr reserved } else { incr free }
}
set share [expr {$reserved / double($reserved + $free)}]
if {$share < 1.0 / 3} { fail [format "M7 reservation holds %.1f%% of the tracks" [expr {100 * $share}]] } else {
    pass [format "M7 reservation: %d of %d tracks (%.1f%%)" $reserved [expr {$reserved + $free}] [expr {100 * $share}]]
}
set on_reserved 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            foreach range $blocked {
                if {[$box xMax] > [lindex $range 0] && [$box xMin] < [lindex $range 1]} { incr on_reserved }
            }
        }
    }
}
if {$on_reserved} { fail "$on_reserved M7 supply shapes on reserved tracks" } else { pass "no M7 supply strap on reserved tracks" }

# SCAN CHAINS
# Each chain runs from scan_in through buffers, SI to QN from flop to flop, to scan_out. Spare flops
# belong to no chain.
set flops {}
array set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lappend flops $inst
    set domain($inst) [clock_of [[$inst findITerm CLK] getNet]]
}
# The next scan input, or scan output, behind a net, through any buffers or inverter pairs that
# repair put in. Repair also uses clock inverters (CKINVDC) on data nets.
proc next_in_chain {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
    }
    if {[llength $found] > 1} { fail "scan path forks at [$net getName]" }
    lindex $found 0
}
array set chained {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set end ""
    for {set steps 0} {$steps < 100000} {incr steps} {
        if {$net eq "NULL"} break
        lassign [next_in_chain $net] kind object
        if {$kind eq "flop"} {
            lappend members $object
            set net [[$object findITerm QN] getNet]
        } else {
            if {$kind eq "port"} { set end [$object getName] }
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} { fail "chain $chain ends at '$end' after [llength $members] flops"; continue }
    set clocks [lsort -unique [lmap inst $members { set domain($inst) }]]
    if {[llength $clocks] != 1} { fail "chain $chain mixes clocks: $clocks" }
    set expected [expr {$chain < 14 ? "core_clk" : "pcie_clk"}]
    if {[lindex $clocks 0] ne $expected} { fail "chain $chain is clocked by $clocks, the constraints give it $expected" }
    set last [lindex $members end]
    foreach source [flops_behind [[$last findITerm D] getNet] 0] {
        if {[info exists domain($source)] && $domain($source) ne $domain($last)} {
            fail "chain $chain ends on [$last getName], which takes data from $domain($source)"
        }
    }
    foreach inst $members {
        if {[info exists chained($inst)]} { fail "[$inst getName] is in two chains" }
        set chained($inst) $chain
    }
    lappend lengths [llength $members]
}
set unchained [expr {[llength $flops] - [array size chained]}]
if {$unchained} { fail "$unchained scan flops are in no chain" }
if {[llength $lengths] == 16} {
    pass "16 chains, [llength $flops] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# SCAN ENABLE TREE
set enable_net [[$block findBTerm scan_en] getNet]
set widest 0
set pending [list $enable_net]
set buffers 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            incr buffers
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
if {$widest > 32} { fail "scan_en net $widest_net drives $widest pins" } else { pass "scan_en tree of $buffers buffers, at most $widest loads a net" }

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
