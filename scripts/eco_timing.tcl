source flow/common.tcl
set ::clock_tree_built 1
set stage $::env(ECO_TIMING_STAGE)
load_stage $stage both
foreach corner [dict keys $corner_folders] { read_spef -corner $corner $flow_dir/$stage.spef }
set block [ord::get_db_block]

# PINS
# The outputs of the registers that feed the status cone and the D pins of the status registers are
# in both layouts. The spares' outputs exist as drivers only after the change.
set pins {}
set channel [open $::env(ECO_CONE_PORTS) r]
foreach line [split [read $channel] \n] {
    lassign $line kind port name pin
    if {$kind in {input output}} { lappend pins "$name/$pin" }
}
close $channel
set channel [open $::env(ECO_SPARES) r]
foreach line [split [read $channel] \n] {
    if {[regexp {^(spare_\S+)} $line -> name]} {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pins "$name/[[$iterm getMTerm] getName]" }
        }
    }
}
close $channel

# WORST SLACK THROUGH EACH PIN
# Setup at the slow corner, hold at the fast one.
proc worst {pin args} {
    set paths [find_timing_paths -through $pin -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "-" }
    format %.1f [get_property [lindex $paths 0] slack]
}
set report [open $::env(ECO_TIMING_OUT) w]
puts $report "pin setup_ss_ps hold_ff_ps"
foreach name $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
        puts $report "$name - -"
        continue
    }
    puts $report "$name [worst $pin -corner slow -path_delay max] [worst $pin -corner fast -path_delay min]"
}
close $report
