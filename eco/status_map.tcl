set unit u_completion.u_completion_unit
set status_pattern "$unit.front_status\\\[*"
set prefix $unit.eco_status
set block [ord::get_db_block]
set db [ord::get_db]

proc plain {name} { string map {\\ {}} $name }

proc family {master} {
    if {![regexp {^([A-Z]+[A-Z0-9]*?)x[0-9p]+f?_ASAP7} $master -> name]} { return $master }
    return $name
}

proc sequential {master} { regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master }

proc output_pin {master pin} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}
}

# NETLIST OF THE CHANGED RTL
# Register names are the same in this netlist and in the database, gate and net names are not, so
# the copied logic is joined to the database only at registers.
set channel [open $::env(ECO_NETLIST) r]
set text [read $channel]
close $channel
set text [string range $text [string first "module vblk_xlat" $text] end]

set cells {}
set driver {}
foreach statement [split $text \;] {
    set statement [string trim $statement]
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name connections]} continue
    if {$master in {module input output wire assign}} continue
    set name [string trimleft $name \\]
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
        dict set pins $pin [string trimleft $net \\]
        if {[output_pin $master $pin]} { dict set driver [string trimleft $net \\] [list $name $pin] }
    }
    dict set cells $name [list $master $pins]
}

# NEW LOGIC
# Walk back from each status register's D pin in the new netlist until a register, and list
# the gates in order from the registers forward.
set roots {}
dict for {name cell} $cells {
    if {[string match $status_pattern $name]} { dict set roots $name [dict get [lindex $cell 1] D] }
}
if {[dict size $roots] != 2} { error "eco: found [dict size $roots] status registers in the new netlist" }

set order {}
proc visit {net} {
    global cells driver order
    if {![dict exists $driver $net]} { return }
    lassign [dict get $driver $net] name
    lassign [dict get $cells $name] master pins
    if {[sequential $master] || $name in $order} { return }
    dict for {pin input} $pins {
        if {![output_pin $master $pin]} { visit $input }
    }
    lappend order $name
}
dict for {name net} $roots { visit $net }

# Nets of the new netlist that registers drive are the database nets on the same pins.
proc database_net {net} {
    global cells driver block
    if {![dict exists $driver $net]} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} { error "eco: net $net has no driver in the new netlist" }
        return [$bterm getNet]
    }
    lassign [dict get $driver $net] name pin
    set inst [find_inst $name]
    set found [[$inst findITerm $pin] getNet]
    if {$found eq "NULL"} { error "eco: $name/$pin has no net in the database" }
    return $found
}

proc find_inst {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { error "eco: register $name is not in the database" }
    return $inst
}

# OLD LOGIC
# Hold and repair buffers just ahead of a D pin stay. The new logic joins at the first of them,
# and the gate that drove it becomes dead.
set attach {}
foreach inst [$block getInsts] {
    if {![string match $status_pattern [plain [$inst getName]]]} continue
    set iterm [$inst findITerm D]
    while {1} {
        set net [$iterm getNet]
        set source NULL
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set source $candidate } }
        set source_master [[[$source getInst] getMaster] getName]
        if {[family $source_master] ni {BUF HB1 HB2 HB3 HB4} || [llength [$net getITerms]] != 2} break
        set iterm [[$source getInst] findITerm A]
    }
    dict set attach [plain [$inst getName]] $iterm
}
if {[dict size $attach] != 2} { error "eco: found [dict size $attach] status registers in the database" }

# COPY
# A gate of the new logic whose twin (same function, same input nets) is already in the database
# is taken from there. Every other gate is added.
set mapped {}
set added {}
set reused {}
set count 0
foreach name $order {
    lassign [dict get $cells $name] master pins
    set inputs {}
    set output_net {}
    dict for {pin net} $pins {
        if {[output_pin $master $pin]} {
            set output_pin_name $pin
            set output_net $net
        } elseif {[dict exists $mapped $net]} {
            dict set inputs $pin [dict get $mapped $net]
        } else {
            dict set inputs $pin [database_net $net]
        }
    }

    set twin NULL
    set first [lindex [dict values $inputs] 0]
    foreach load [expr {[dict size $inputs] ? [$first getITerms] : {}}] {
        set candidate [$load getInst]
        if {[family [[$candidate getMaster] getName]] ne [family $master]} continue
        set same 1
        dict for {pin net} $inputs {
            if {[[$candidate findITerm $pin] getNet] ne $net} { set same 0 }
        }
        if {$same} { set twin $candidate; break }
    }
    if {$twin ne "NULL"} {
        dict set mapped $output_net [[$twin findITerm $output_pin_name] getNet]
        lappend reused "[$twin getName] ([[$twin getMaster] getName]) for $name"
        continue
    }

    incr count
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$count]
    set net [odb::dbNet_create $block ${prefix}_net_$count]
    [$inst findITerm $output_pin_name] connect $net
    dict for {pin input} $inputs { [$inst findITerm $pin] connect $input }
    dict set mapped $output_net $net
    lappend added $inst
}

# RECONNECT
set reconnected {}
set dead {}
dict for {name iterm} $attach {
    set old [$iterm getNet]
    set new [dict get $mapped [dict get $roots $name]]
    $iterm disconnect
    $iterm connect $new
    lappend reconnected "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [$old getName] -> [$new getName]"
    lappend dead [$old getName]
}

# SWEEP
# A gate whose output no longer has a load goes, and so on back towards the registers.
set removed {}
set touched {}
while {[llength $dead]} {
    set net [$block findNet [lindex $dead 0]]
    set dead [lrange $dead 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set source NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set source $iterm } else { incr loads }
    }
    if {$loads || $source eq "NULL"} continue
    set inst [$source getInst]
    if {[sequential [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input isSpecial] || [$iterm isOutputSignal]} continue
        $iterm disconnect
        lappend dead [$input getName]
        dict set touched [$input getName] 1
    }
    lappend removed "[$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# PLACES
# Each new gate starts at the middle of the pins that it connects to, then is legalized.
foreach pass {1 2} {
    foreach inst $added {
        set x 0
        set y 0
        set pins 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ($pass == 1 && $other_inst in $added)} continue
                set box [$other_inst getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr pins
            }
        }
        if {$pins} { $inst setLocation [expr {$x / $pins}] [expr {$y / $pins}] }
        $inst setPlacementStatus PLACED
    }
}

# REPORT
puts "eco: [llength $order] gates in the new status logic"
foreach inst $added {
    set location [$inst getLocation]
    puts "eco: added [$inst getName] ([[$inst getMaster] getName]) near [format {%.2f %.2f} \
        [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]"
}
foreach line $reused { puts "eco: kept $line" }
foreach line $removed { puts "eco: removed $line" }
foreach line $reconnected { puts "eco: reconnected $line" }
set ::eco_added $added
set ::eco_touched [concat [dict keys $touched] [lmap iterm [dict values $attach] {[$iterm getNet] getName}]]
