set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set prefix u_completion.u_completion_unit.eco_status

proc output_pin {master pin} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the database" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} { format %.2f [expr {$value / double($::units)}] }

# MAPPED CONE
# The cone of the new netlist in front of the status registers, mapped onto the spare masters.
# Its ports are register pins, which have the same names in the database.
set ports {inputs {} outputs {}}
set channel [open $::env(ECO_CONE_PORTS) r]
foreach line [split [read $channel] \n] {
    lassign $line kind port name pin
    if {$kind eq "input"} { dict set ports inputs $port [list $name $pin] }
    if {$kind eq "output"} { dict set ports outputs $port [list $name $pin] }
}
close $channel
set channel [open $::env(ECO_CONE) r]
set text [read $channel]
close $channel
set text [string range $text [string first "module status_cone" $text] end]

set gates {}
set driver {}
foreach statement [split $text \;] {
    set statement [string trim $statement]
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name connections]} continue
    if {$master in {module input output wire assign}} continue
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
        dict set pins $pin $net
        if {[output_pin $master $pin]} { dict set driver $net $name }
    }
    dict set gates $name [list $master $pins]
}
if {[regexp {\massign\M} $text]} { error "eco: the mapped cone has an assign, which no spare can take" }

# Gates in order from the registers forward.
set order {}
proc visit {net} {
    global gates driver order
    if {![dict exists $driver $net]} return
    set name [dict get $driver $net]
    if {$name in $order} return
    lassign [dict get $gates $name] master pins
    dict for {pin input} $pins {
        if {![output_pin $master $pin]} { visit $input }
    }
    lappend order $name
}
foreach output [dict keys [dict get $ports outputs]] { visit $output }
if {[llength $order] != [dict size $gates]} { error "eco: [expr {[dict size $gates] - [llength $order]}] gates of the cone drive nothing" }

# DATABASE ENDS OF THE CONE
# An input port is the net on its register's pin. An output port joins at the first of the hold
# and repair buffers ahead of its register's D pin, so that they stay in the path.
set port_net {}
set port_place {}
dict for {port source} [dict get $ports inputs] {
    lassign $source name pin
    set inst [find_inst $name]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $name/$pin has no net" }
    dict set port_net $port $net
    dict set port_place $port [centre $inst]
}
set attach {}
dict for {port sink} [dict get $ports outputs] {
    lassign $sink name pin
    set iterm [[find_inst $name] findITerm $pin]
    while {1} {
        set net [$iterm getNet]
        set source NULL
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set source $candidate } }
        set source_master [[[$source getInst] getMaster] getName]
        if {![regexp {^(BUF|HB[1-4])x} $source_master] || [llength [$net getITerms]] != 2} break
        set iterm [[$source getInst] findITerm A]
    }
    dict set attach $port $iterm
    dict set port_place $port [centre [$iterm getInst]]
}

# FREE SPARES
# A spare is free while every input is on its cluster's tie net and its output is open.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] || $kind eq "flop"} continue
    set usable 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_zero")} { set usable 0 }
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set usable 0 }
    }
    if {$usable} { dict lappend free [[$inst getMaster] getName] $inst }
}

# ASSIGNMENT
# Each gate takes the free spare of its master nearest the middle of the pins that it joins. A
# second pass moves a gate to a nearer free spare once all its neighbours have places.
set place {}
proc gate_target {name} {
    global gates port_place place driver
    lassign [dict get $gates $name] master pins
    set points {}
    dict for {pin net} $pins {
        if {[dict exists $port_place $net]} { lappend points [dict get $port_place $net] }
        if {[dict exists $driver $net] && [dict get $driver $net] ne $name && [dict exists $place [dict get $driver $net]]} {
            lappend points [dict get $place [dict get $driver $net]]
        }
        dict for {other cell} $gates {
            if {$other eq $name || ![dict exists $place $other]} continue
            if {$net in [dict values [lindex $cell 1]]} { lappend points [dict get $place $other] }
        }
    }
    set x 0
    set y 0
    foreach point [lsort -unique $points] { incr x [lindex $point 0]; incr y [lindex $point 1] }
    set count [llength [lsort -unique $points]]
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc nearest {master target} {
    global free
    set best {}
    foreach inst [dict get $free $master] {
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {![llength $best] || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    return $best
}

set spare_of {}
foreach pass {1 2} {
    foreach name $order {
        set master [lindex [dict get $gates $name] 0]
        if {[dict exists $spare_of $name]} {
            dict lappend free $master [dict get $spare_of $name]
            dict unset place $name
        }
        if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
            error "eco: no free spare $master left for $name"
        }
        set target [gate_target $name]
        lassign [nearest $master $target] inst distance
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
        dict set spare_of $name $inst
        dict set place $name [centre $inst]
        dict set distance_of $name $distance
    }
}

# RECONNECTION
# Each used spare input leaves its tie net for the cone's net, and each cone output takes over
# the register's D path from the old logic, whose gates stay in place unloaded.
set net_of {}
dict for {port net} $port_net { dict set net_of $port $net }
set count 0
foreach name $order {
    lassign [dict get $gates $name] master pins
    dict for {pin net} $pins {
        if {[output_pin $master $pin] && ![dict exists $net_of $net] && ![dict exists [dict get $ports outputs] $net]} {
            dict set net_of $net [odb::dbNet_create $block ${prefix}_[incr count]]
        }
    }
}
dict for {port sink} [dict get $ports outputs] {
    dict set net_of $port [odb::dbNet_create $block ${prefix}_[incr count]]
}

# Spares and their tie nets are dont_touch against repair. It is lifted for the edit and set again.
set touched {}
foreach name $order {
    lassign [dict get $gates $name] master pins
    set inst [dict get $spare_of $name]
    $inst setDoNotTouch 0
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch 1
        }
        $iterm connect [dict get $net_of $net]
        dict set touched [[dict get $net_of $net] getName] 1
    }
    $inst setDoNotTouch 1
}

set old_nets {}
dict for {port iterm} $attach {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $net_of $port]
    dict set touched [$old getName] 1
    lappend old_nets $old
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [[dict get $net_of $port] getName]"
}
dict for {port net} $port_net { dict set touched [$net getName] 1 }

# OLD LOGIC
# A gate is dead once every load of its output is dead. Registers and spares end the walk.
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
set dead {}
set queue $old_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set source [driver_of $net]
    if {$source eq "NULL" || [llength [$net getBTerms]]} continue
    set inst [$source getInst]
    if {[dict exists $dead [$inst getName]] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|fakeram)} [[$inst getMaster] getName]]} continue
    set live 0
    foreach iterm [$net getITerms] {
        if {$iterm ne $source && ![dict exists $dead [[$iterm getInst] getName]]} { set live 1 }
    }
    if {$live} continue
    dict set dead [$inst getName] [list [[$inst getMaster] getName] [expr {[llength [$net getITerms]] == 1}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}

# REPORT
puts "eco: [llength $order] gates of the mapped cone on spares"
puts [format "eco: %-6s %-22s %-22s %8s %10s" gate master spare cluster distance_um]
foreach name $order {
    set inst [dict get $spare_of $name]
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    puts [format "eco: %-6s %-22s %-22s %8s %10s" $name [lindex [dict get $gates $name] 0] [$inst getName] $cluster \
        [microns [dict get $distance_of $name]]]
}
set listing [open $flow_dir/10_eco_spares.txt w]
foreach name $order {
    set inst [dict get $spare_of $name]
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    puts $listing "[$inst getName] $cluster [lindex [dict get $gates $name] 0] $name [microns [dict get $distance_of $name]]"
}
close $listing
dict for {name cell} $dead {
    lassign $cell master open
    puts "eco: old gate $name ($master) [expr {$open ? {output unloaded} : {loads only old gates}}]"
}
dict for {name -} $touched {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    puts "eco: net $name pins [llength $xs] half_perimeter_um [microns $span]"
}
set ::eco_added {}
set ::eco_touched [dict keys $touched]
